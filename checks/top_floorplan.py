#!/usr/bin/env python3
"""The top's outline and the partition's supply-pin pieces, read from a top DEF and the partition's LEF.

Fails (exit 1) when:
- the die's area or its width over height lies outside the specification's limits (read from the
  two levels' limits files), or the partition's outline exceeds its area limit;
- a partition lies outside the die, a channel between two partitions of a row, a die end or an
  edge strip is wider than 10 um, or the partitions' origins do not stand a whole number of M7
  strap pitches apart;
- a supply-pin piece of any placed partition holds no M6-to-M7 via array of its rail, or two,
  or an array does not lie whole inside one piece;
- a pin is off its edge: geometry pins north (geo0 to geo2) or south (geo3 to geo5) within their
  partition's width, rasterizer pins east, and every other pin west, east and west within the spine.

Usage: top_floorplan.py TOP.def PARTITION.lef TOP.limits.toml PARTITION.limits.toml PITCH_UM
"""
import re
import sys
import tomllib

top_def, part_lef, top_limits, part_limits, pitch_um = sys.argv[1:6]
pitch_um = float(pitch_um)
failures = []
notes = []


def fail(text):
    failures.append(text)


def goal(path, figure):
    data = tomllib.load(open(path, 'rb'))
    for item in data.get('goal', []):
        if item.get('figure') == figure:
            return item
    sys.exit(f"top floorplan: no goal {figure} in {path}")


# the partition's outline and supply pieces, in um of its own frame
lef = open(part_lef).read()
size = re.search(r'MACRO pxb_source\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', lef, re.S)
if not size:
    sys.exit(f"top floorplan: no SIZE for pxb_source in {part_lef}")
part_w, part_h = map(float, size.groups())
pieces = {}
for net in ('VDD', 'VSS'):
    block = re.search(r'\n\s*PIN %s\b(.*?)\n\s*END %s\b' % (net, net), lef, re.S)
    if not block:
        sys.exit(f"top floorplan: no pin {net} in {part_lef}")
    pieces[net] = []
    layer = None
    for line in block.group(1).splitlines():
        m = re.match(r'\s*LAYER (\S+) ;', line)
        if m:
            layer = m.group(1)
        m = re.match(r'\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;', line)
        if m and layer == 'M6':
            pieces[net].append(tuple(float(v) for v in m.groups()))
    if not pieces[net]:
        sys.exit(f"top floorplan: {net} has no M6 shape in {part_lef}")

# the top: units, die, partitions, via definitions and the supply nets' via instances
text = open(top_def).read()
units = float(re.search(r'UNITS DISTANCE MICRONS (\d+) ;', text).group(1))
die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text)
if not die:
    sys.exit(f"top floorplan: no DIEAREA in {top_def}")
x0, y0, x1, y1 = (int(v) / units for v in die.groups())
die_w, die_h = x1 - x0, y1 - y0

placed = {}
for m in re.finditer(r'-\s+(\S+)\s+pxb_source\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', text):
    placed[m.group(1)] = (int(m.group(2)) / units, int(m.group(3)) / units, m.group(4))
if len(placed) != 6:
    sys.exit(f"top floorplan: {len(placed)} placed partitions in {top_def}, not 6")

vias = {}
section = re.search(r'\nVIAS \d+ ;(.*?)\nEND VIAS', text, re.S)
for entry in (section.group(1).split(';') if section else []):
    m = re.search(r'-\s+(\S+)\s+\+\s+VIARULE\s+\S+\s+\+\s+CUTSIZE\s+(\d+)\s+(\d+)\s+\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)'
                  r'\s+\+\s+CUTSPACING\s+(\d+)\s+(\d+)(?:.*?ROWCOL\s+(\d+)\s+(\d+))?', entry, re.S)
    if not m:
        continue
    name, cw, ch, bottom, cut, top, sx, sy, rows, cols = m.groups()
    if (bottom, top) != ('M6', 'M7'):
        continue
    rows, cols = int(rows or 1), int(cols or 1)
    width = (cols * int(cw) + (cols - 1) * int(sx)) / units
    height = (rows * int(ch) + (rows - 1) * int(sy)) / units
    vias[name] = (width, height)

instances = {'VDD': [], 'VSS': []}
nets = re.search(r'\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS', text, re.S)
if not nets:
    sys.exit(f"top floorplan: no SPECIALNETS in {top_def}")
for body in re.split(r'\n\s*-\s+', nets.group(1)):
    net = body.split()[0] if body.split() else ''
    if net not in instances:
        continue
    for m in re.finditer(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', body):
        if m.group(3) in vias:
            w, h = vias[m.group(3)]
            cx, cy = int(m.group(1)) / units, int(m.group(2)) / units
            instances[net].append((cx - w / 2, cy - h / 2, cx + w / 2, cy + h / 2))
if not instances['VDD'] or not instances['VSS']:
    sys.exit(f"top floorplan: no M6-to-M7 via of VDD or VSS in {top_def}")

# outline against the specification's limits
area = die_w * die_h
aspect = die_w / die_h
top_area = goal(top_limits, 'die_area_um2')
top_aspect = goal(top_limits, 'die_aspect')
part_area = goal(part_limits, 'die_area_um2')
if area > top_area['max']:
    fail(f"die area {area:.0f} um2 over {top_area['max']}")
if not top_aspect['min'] <= aspect <= top_aspect['max']:
    fail(f"die aspect {aspect:.4f} outside {top_aspect['min']} to {top_aspect['max']}")
if part_w * part_h > part_area['max']:
    fail(f"partition outline {part_w * part_h:.0f} um2 over {part_area['max']}")
notes.append(f"die {die_w:.3f} x {die_h:.3f} um, {area:.0f} um2, aspect {aspect:.4f}; "
             f"partition {part_w:.3f} x {part_h:.3f} um, {part_w * part_h:.0f} um2")

# rows: containment, die ends and edge strips, channels and origins on the strap pitch
rows = {}
for name, (px, py, orient) in placed.items():
    rows.setdefault(round(py, 3), []).append((px, name))
    if px < x0 or py < y0 or px + part_w > x1 + 1e-6 or py + part_h > y1 + 1e-6:
        fail(f"{name} at ({px:.3f}, {py:.3f}) does not lie inside the die")
margins = [('west end', min(px for px, _, _ in placed.values()) - x0),
           ('east end', x1 - max(px for px, _, _ in placed.values()) - part_w),
           ('south edge strip', min(py for _, py, _ in placed.values()) - y0),
           ('north edge strip', y1 - max(py for _, py, _ in placed.values()) - part_h)]
for label, width in margins:
    if width > 10.0 + 1e-6:
        fail(f"{label} of {width:.3f} um, over 10 um")
notes.append(", ".join(f"{label} {width:.3f} um" for label, width in margins))
for py, row in sorted(rows.items()):
    row.sort()
    for (ax, a), (bx, b) in zip(row, row[1:]):
        channel = bx - ax - part_w
        if channel > 10.0 + 1e-6:
            fail(f"channel of {channel:.3f} um between {a} and {b}, over 10 um")
        steps = (bx - ax) / pitch_um
        if abs(steps - round(steps)) > 1e-6:
            fail(f"{a} and {b} stand {bx - ax:.3f} um apart, {steps:.4f} M7 pitches")
    notes.append(f"row at y {py:.3f}: " + ", ".join(f"{n} at x {x:.3f}" for x, n in row) +
                 f"; channels {', '.join(f'{bx - ax - part_w:.3f}' for (ax, _), (bx, _) in zip(row, row[1:]))} um")


# pieces: one whole via array each
def place(rect, px, py, orient):
    a, b, c, d = rect
    if orient == 'N':
        return (px + a, py + b, px + c, py + d)
    if orient == 'FS':
        return (px + a, py + part_h - d, px + c, py + part_h - b)
    sys.exit(f"top floorplan: orientation {orient} is not handled")


eps = 1e-4
checked = 0
for name, (px, py, orient) in sorted(placed.items()):
    for net in ('VDD', 'VSS'):
        shapes = [place(r, px, py, orient) for r in pieces[net]]
        inside = [v for v in instances[net]
                  if v[0] < px + part_w and v[2] > px and v[1] < py + part_h and v[3] > py]
        counts = [0] * len(shapes)
        for v in inside:
            holders = [i for i, s in enumerate(shapes)
                       if v[0] < s[2] - eps and v[2] > s[0] + eps and v[1] < s[3] - eps and v[3] > s[1] + eps]
            whole = [i for i in holders
                     if v[0] >= shapes[i][0] - eps and v[2] <= shapes[i][2] + eps]
            if len(holders) != 1 or len(whole) != 1:
                fail(f"{name} {net}: via array at ({v[0]:.3f}, {v[1]:.3f}) lies in {len(holders)} pieces, "
                     f"whole in {len(whole)}")
            for i in holders:
                counts[i] += 1
        for i, count in enumerate(counts):
            if count != 1:
                s = shapes[i]
                fail(f"{name} {net}: piece ({s[0]:.3f}, {s[1]:.3f}) to ({s[2]:.3f}, {s[3]:.3f}) holds "
                     f"{count} via arrays")
        checked += len(shapes)
notes.append(f"{checked} supply-pin pieces over 6 partitions, "
             f"{len(pieces['VDD'])} VDD and {len(pieces['VSS'])} VSS a partition")

# pins: geometry straight out from its partition on the north (0 to 2) or south (3 to 5) edge,
# rasterizers east, all others west, and the east and west pins within the spine
pins = {}
section = re.search(r'\nPINS \d+ ;(.*?)\nEND PINS', text, re.S)
if not section:
    sys.exit(f"top floorplan: no PINS in {top_def}")
for entry in section.group(1).split(';'):
    m = re.search(r'-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry, re.S)
    if m:
        pins[m.group(1)] = (int(m.group(2)) / units, int(m.group(3)) / units)
if not pins:
    sys.exit(f"top floorplan: no placed pin in {top_def}")
spine_low = max(py + part_h for _, py, _ in placed.values() if py < y0 + die_h / 2)
spine_high = min(py for _, py, _ in placed.values() if py > y0 + die_h / 2)
edge = 1.0
sides = {}
for name, (px, py) in sorted(pins.items()):
    side = ('west' if px <= x0 + edge else 'east' if px >= x1 - edge else
            'south' if py <= y0 + edge else 'north' if py >= y1 - edge else 'inside')
    sides[side] = sides.get(side, 0) + 1
    geometry = re.match(r'geo(\d)_', name)
    if geometry:
        source = int(geometry.group(1))
        wanted = 'north' if source < 3 else 'south'
        sx = placed[f'u_source{source}'][0]
        if side == wanted and not sx <= px <= sx + part_w:
            fail(f"pin {name} at x {px:.3f} stands outside u_source{source}")
    else:
        wanted = 'east' if name.startswith('ras') else 'west'
        if side == wanted and not spine_low < py < spine_high:
            fail(f"pin {name} at y {py:.3f} lies outside the spine ({spine_low:.3f} to {spine_high:.3f})")
    if side != wanted:
        fail(f"pin {name} is on the {side} edge, not the {wanted} edge")
notes.append(f"{len(pins)} pins: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))

for line in notes:
    print(f"top floorplan: {line}")
for line in failures[:40]:
    print(f"top floorplan: FAIL {line}")
if len(failures) > 40:
    print(f"top floorplan: ... {len(failures) - 40} more")
print(f"top floorplan: {'fail' if failures else 'pass'}")
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
"""Bad copies of hand-off views, one for each hand-off check, in OUT.

usage: handoff_bad.py HANDOFF_DIR OUT

  pxb_source_no_err.lef   the partition's LEF without its pin err
  pxb_source_whole.lef    the same LEF with the pieces of each supply strap joined into one shape
  pxb_source_m7.gds       the partition's GDS with an M7 shape in its top cell
  pxb_source_layer31.gds  the partition's GDS with a shape on 31/0, which the kit does not define
  merida_pxb_doubled.gds  the top's GDS with the shapes of one standard cell, the first by name, added again
  pxb_source_func.sdc     the partition's func SDC with the port geo_kpar named geo_kparity
  handoff/                the hand-off folder, linked, but with pxb_source_no_err.lef as the
                          partition's LEF and its SHA256SUMS renewed
"""
import hashlib
import os
import re
import sys

import klayout.db as db

PARTITION, TOP = "pxb_source", "merida_pxb"


def without_pin(text, pin):
    cut = re.sub(rf"  PIN {pin}\n.*?  END {pin}\n", "", text, flags=re.S)
    if cut == text:
        raise ValueError(f"no pin {pin} in the LEF")
    return cut


def joined_straps(text):
    """Each run of abutting RECTs on one track of a supply PORT becomes one RECT."""
    def join(port):
        rects = [tuple(map(float, found)) for found in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", port.group(0))]
        tracks = {}
        for x0, y0, x1, y1 in rects:
            tracks.setdefault((y0, y1), []).append((x0, x1))
        body = "".join(f"        RECT  {min(x for x, _ in spans):g} {y0:g} {max(x for _, x in spans):g} {y1:g} ;\n"
                       for (y0, y1), spans in sorted(tracks.items()))
        return re.sub(r"(        RECT .*\n)+", lambda _: body, port.group(0), count=1)
    supply = re.compile(r"  PIN (VDD|VSS)\n.*?  END \1\n", re.S)
    return supply.sub(lambda pin: re.sub(r"    PORT\n.*?    END\n", join, pin.group(0), flags=re.S), text)


def main(handoff, out):
    source = os.path.join(handoff, PARTITION)
    with open(os.path.join(source, f"{PARTITION}.lef")) as handle:
        lef = handle.read()
    with open(os.path.join(out, f"{PARTITION}_no_err.lef"), "w") as handle:
        handle.write(without_pin(lef, "err"))
    with open(os.path.join(out, f"{PARTITION}_whole.lef"), "w") as handle:
        handle.write(joined_straps(lef))

    layout = db.Layout()
    layout.read(os.path.join(source, f"{PARTITION}.gds"))
    top = layout.top_cell()
    top.shapes(layout.layer(70, 0)).insert(db.DBox(10.0, 10.0, 10.544, 40.0))
    layout.write(os.path.join(out, f"{PARTITION}_m7.gds"))

    layout = db.Layout()
    layout.read(os.path.join(source, f"{PARTITION}.gds"))
    layout.top_cell().shapes(layout.layer(31, 0)).insert(db.DBox(10.0, 10.0, 15.0, 40.0))
    layout.write(os.path.join(out, f"{PARTITION}_layer31.gds"))

    layout = db.Layout()
    layout.read(os.path.join(handoff, TOP, f"{TOP}.gds"))
    top = layout.top_cell()
    names = sorted(layout.cell(index).name for index in top.called_cells())
    cell = layout.cell(next(name for name in names if "_ASAP7_" in name))
    for index in layout.layer_indexes():
        copy = db.Shapes()
        copy.insert(cell.shapes(index))
        cell.shapes(index).insert(copy)
    layout.write(os.path.join(out, f"{TOP}_doubled.gds"))

    with open(os.path.join(source, f"{PARTITION}_func.sdc")) as handle:
        sdc = handle.read()
    renamed = sdc.replace("[get_ports {geo_kpar}]", "[get_ports {geo_kparity}]")
    if renamed == sdc:
        raise ValueError("no port geo_kpar in the func SDC")
    with open(os.path.join(out, f"{PARTITION}_func.sdc"), "w") as handle:
        handle.write(renamed)

    for level in (PARTITION, TOP):
        folder = os.path.join(out, "handoff", level)
        os.makedirs(folder, exist_ok=True)
        for name in os.listdir(os.path.join(handoff, level)):
            link = os.path.join(folder, name)
            if os.path.lexists(link):
                os.remove(link)
            os.symlink(os.path.abspath(os.path.join(handoff, level, name)), link)
    folder = os.path.join(out, "handoff", PARTITION)
    os.remove(os.path.join(folder, f"{PARTITION}.lef"))
    os.symlink(os.path.abspath(os.path.join(out, f"{PARTITION}_no_err.lef")), os.path.join(folder, f"{PARTITION}.lef"))
    lines = []
    with open(os.path.join(source, "SHA256SUMS")) as handle:
        for line in handle:
            value, name = line.split()
            if name == f"{PARTITION}.lef":
                with open(os.path.join(folder, name), "rb") as changed:
                    value = hashlib.sha256(changed.read()).hexdigest()
            lines.append(f"{value}  {name}\n")
    os.remove(os.path.join(folder, "SHA256SUMS"))
    with open(os.path.join(folder, "SHA256SUMS"), "w") as handle:
        handle.writelines(lines)
    print(f"handoff bad: inputs written to {out}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        main(*sys.argv[1:])
    except (OSError, ValueError) as error:
        sys.exit(f"handoff bad: {error}")

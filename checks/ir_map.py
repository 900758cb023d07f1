#!/usr/bin/env python3
"""Drop maps and hot spots from the sign-off's static drop files of one level.

usage: ir_map.py IR_DIR OUT_DIR LEVEL [SUPPLY_VOLTS]
IR_DIR holds NET.voltage.csv and NET.current.csv for each rail. Each rail gets a PNG map of
its drop (blue none, red the worst, grey where no cell pin lies) and a table in
OUT_DIR/LEVEL_hot_spots.rst with the ten worst places, at least SPACING um apart.
"""
import csv
import glob
import math
import os
import struct
import sys
import zlib

SPACING = 10.0
BIN = 2.0
SCALE = 3
HOT_SPOTS = 10
# nominal voltages of the kit's corners; a rail's supply is the nearest one above every pin
CORNER_VOLTS = (0.63, 0.70, 0.77)
# a drop beyond this share of the supply is taken as a misread supply or file
MISREAD = 0.10


def fail(message):
    sys.exit(f"ir map: {message}")


def read_voltages(path):
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path}: expected the columns {sorted(needed)}")
        for row in reader:
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                             float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                fail(f"{path}: unreadable row {row}")
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_currents(path):
    """Largest segment current on each layer, in mA."""
    largest = {}
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or header[-1].strip() != "Current":
            fail(f"{path}: expected a Current column last")
        for row in reader:
            try:
                amps = abs(float(row[-1]))
            except (ValueError, IndexError):
                fail(f"{path}: unreadable row {row}")
            layer = row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}"
            largest[layer] = max(largest.get(layer, 0.0), 1e3 * amps)
    if not largest:
        fail(f"{path}: no rows")
    return largest


def supply_of(rows, given):
    if given:
        return given
    highest = max(volts for *_, volts in rows)
    for volts in CORNER_VOLTS:
        if highest <= volts + 1e-9:
            return volts
    fail(f"a pin at {highest} V lies above every corner's supply")


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = ((0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30)))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw(path, drops, worst):
    """Worst drop in each BIN x BIN um square, north up, with a colour scale along the bottom."""
    columns = int(max(x for x, _, _ in drops) / BIN) + 1
    lines = int(max(y for _, y, _ in drops) / BIN) + 1
    grid = [[None] * columns for _ in range(lines)]
    for x, y, drop in drops:
        column, line = int(x / BIN), int(y / BIN)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop
    pixels = []
    for line in reversed(grid):
        row = [(90, 90, 90) if drop is None else colour(drop / worst if worst > 0 else 0.0) for drop in line]
        row = [pixel for pixel in row for _ in range(SCALE)]
        pixels.extend([row] * SCALE)
    width = len(pixels[0])
    pixels.extend([[(255, 255, 255)] * width] * 4)
    scale = [colour(column / max(width - 1, 1)) for column in range(width)]
    pixels.extend([scale] * 12)
    write_png(path, pixels)


def hot_spots(drops):
    chosen = []
    for drop in sorted(drops, key=lambda entry: entry[3], reverse=True):
        if all(math.dist(drop[1:3], other[1:3]) >= SPACING for other in chosen):
            chosen.append(drop)
            if len(chosen) == HOT_SPOTS:
                break
    return chosen


def main(ir_dir, out_dir, level, given_supply):
    nets = sorted(os.path.basename(path)[:-len(".voltage.csv")] for path in glob.glob(os.path.join(ir_dir, "*.voltage.csv")))
    if not nets:
        fail(f"no NET.voltage.csv in {ir_dir}; run the sign-off first")
    os.makedirs(out_dir, exist_ok=True)
    table = [f"Hot spots of {level}", "=" * (13 + len(level)), ""]
    rails = {}
    for net in nets:
        current_path = os.path.join(ir_dir, f"{net}.current.csv")
        if not os.path.exists(current_path):
            fail(f"{current_path} is missing")
        rows = read_voltages(os.path.join(ir_dir, f"{net}.voltage.csv"))
        rails[net] = (rows, read_currents(current_path), all(volts < 0.1 for *_, volts in rows))
    powers = [supply_of(rows, given_supply) for rows, _, ground in rails.values() if not ground]
    if not powers:
        fail(f"no power rail in {ir_dir}")
    reference = max(powers)

    for net, (rows, currents, ground) in rails.items():
        supply = 0.0 if ground else supply_of(rows, given_supply)
        drops = [(name, x, y, (volts if ground else supply - volts)) for name, x, y, volts in rows]
        worst = max(drop for *_, drop in drops)
        if min(drop for *_, drop in drops) < -1e-6 or worst > MISREAD * reference:
            fail(f"{net}: drops from {min(d for *_, d in drops):.4f} to {worst:.4f} V do not fit a supply of {reference} V")
        picture = os.path.join(out_dir, f"{level}_{net}_drop.png")
        draw(picture, [(x, y, drop) for _, x, y, drop in drops], worst)

        table += [net, "-" * len(net), "",
                  f"Rail at {supply:g} V, worst drop {1e3 * worst:.3f} mV over {len(rows)} pins. Map: {os.path.basename(picture)}.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - rank", "     - x (um)", "     - y (um)", "     - drop (mV)", "     - drop (%)", "     - instance"]
        for rank, (name, x, y, drop) in enumerate(hot_spots(drops), 1):
            table += [f"   * - {rank}", f"     - {x:.2f}", f"     - {y:.2f}", f"     - {1e3 * drop:.3f}",
                      f"     - {100 * drop / reference:.3f}", f"     - ``{name}``"]
        table += ["", f"Largest segment current of {net} by layer, in mA: "
                  + ", ".join(f"{layer} {amps:.3g}" for layer, amps in sorted(currents.items())) + ".", ""]
        print(f"ir map: {level} {net}: worst drop {1e3 * worst:.3f} mV, map {picture}")
    with open(os.path.join(out_dir, f"{level}_hot_spots.rst"), "w") as out:
        out.write("\n".join(table))


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]) if len(sys.argv) == 5 else None)

"""Which of the sign-off's DRC windows cover the wires of a list of nets.

The sign-off checks a sample of the die's windows of about 10 um and keeps each window's clip as a
GDS in its drc folder. A window's extent is taken from the clip's shapes, leaving out the die
outline and the supply rails and straps that the clip keeps whole. A net counts as covered when
every point of its routed wires, taken every 0.5 um, lies in a window that one of the runs checked.

usage: drc_windows.py DEF NETS DRC_DIR...
"""

import glob
import os
import re
import sys

import klayout.db as db

STEP_UM = 0.5
LONG_UM = 20.0


def checked_windows(drc_dirs):
    windows = []
    for folder in drc_dirs:
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if not files:
            sys.exit(f"drc windows: no window of the sign-off in {folder}")
        for path in files:
            layout = db.Layout()
            layout.read(path)
            top = layout.top_cell()
            extent = db.DBox()
            for index in layout.layer_indexes():
                box = top.dbbox_per_layer(index)
                if box.empty() or box.width() > LONG_UM or box.height() > LONG_UM:
                    continue
                extent += box
            if extent.empty():
                sys.exit(f"drc windows: no extent read from {path}")
            windows.append(extent)
    return windows


def net_points(def_path, names):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):]
    found = {}
    for name in names:
        match = re.search(rf"^    - {re.escape(name)} .*?;\s*$", nets, re.M | re.S)
        if not match:
            sys.exit(f"drc windows: no net {name} in {def_path}")
        points = []
        body = re.sub(r"RECT\s*\([^()]*\)", "", match.group(0))
        for path in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            last = None
            for point in re.findall(r"\(\s*(\S+)\s+(\S+)[^()]*\)", path):
                if last is None and "*" in point:
                    continue
                x = last[0] if point[0] == "*" else int(point[0]) / units
                y = last[1] if point[1] == "*" else int(point[1]) / units
                start = last or (x, y)
                steps = max(1, int(max(abs(x - start[0]), abs(y - start[1])) / STEP_UM))
                for step in range(steps + 1):
                    points.append((start[0] + (x - start[0]) * step / steps, start[1] + (y - start[1]) * step / steps))
                last = (x, y)
        found[name] = points
    return found


def main(def_path, nets_path, drc_dirs):
    names = open(nets_path).read().split()
    windows = checked_windows(drc_dirs)
    covered = []
    for name, points in net_points(def_path, names).items():
        if not points:
            print(f"drc windows: {name}: no wire left (a tie net whose loads all left it)")
            covered.append(name)
            continue
        inside = sum(1 for x, y in points if any(window.contains(db.DPoint(x, y)) for window in windows))
        if inside == len(points):
            covered.append(name)
        else:
            print(f"drc windows: {name}: {inside} of {len(points)} wire points in checked windows")
    print(f"drc windows: {len(windows)} windows in {len(drc_dirs)} runs; {len(covered)} of {len(names)} changed "
          f"nets wholly in checked windows: {' '.join(covered) or 'none'}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])

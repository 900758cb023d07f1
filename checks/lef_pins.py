"""The pins of one macro in two LEF files are equal: names, directions, uses and every shape.

usage: lef_pins.py BEFORE.lef AFTER.lef
       lef_pins.py --bad IN.lef OUT.lef (a copy with the first pin's first shape 0.144 um higher)
"""

import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        body = " ".join(match.group(2).split())
        found[match.group(1)] = body
    if not found:
        sys.exit(f"lef pins: FAIL no pin read from {path}")
    return found


def main(before_path, after_path):
    before = pins(before_path)
    after = pins(after_path)
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    for label, names in (("missing", missing), ("added", added), ("changed", changed)):
        if names:
            print(f"lef pins: {len(names)} {label}: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")
    if missing or added or changed:
        print(f"lef pins: FAIL {after_path} differs from {before_path}")
        sys.exit(1)
    print(f"lef pins: PASS {len(after)} pins of {after_path} equal those of {before_path}")


def bad_copy(in_path, out_path):
    text = open(in_path).read()
    start = re.search(r"^\s*PIN\s+\S+", text, re.M).end()
    rect = re.compile(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;").search(text, start)
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = f"RECT {x1:.3f} {y1 + 0.144:.3f} {x2:.3f} {y2 + 0.144:.3f} ;"
    open(out_path, "w").write(text[:rect.start()] + moved + text[rect.end():])


if __name__ == "__main__":
    if sys.argv[1] == "--bad":
        bad_copy(sys.argv[2], sys.argv[3])
    else:
        main(sys.argv[1], sys.argv[2])

#!/usr/bin/env python3
"""Share of super-low threshold (SLVT) cells in each level's netlist and in the whole die.

usage: vt_share.py LIMIT_PCT PARTITION.v TOP.v
The die holds the top's cells and six copies of the partition. Tap, filler and decap cells are
not counted.
"""
import re
import sys

CELL = re.compile(r"^\s*\\?(\w+)_ASAP7_75t_(R|L|SL)\s")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PARTITIONS = 6


def count(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not match.group(1).startswith(PHYSICAL):
                counts[match.group(2)] += 1
    if sum(counts.values()) == 0:
        sys.exit(f"vt share: no cells of the kit in {path}")
    return counts


def main(limit, partition_path, top_path):
    partition, top = count(partition_path), count(top_path)
    die = {vt: top[vt] + PARTITIONS * partition[vt] for vt in top}
    failed = False
    print(f"{'level':12} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    for name, counts in (("pxb_source", partition), ("merida_pxb", top), ("die", die)):
        share = 100.0 * counts["SL"] / sum(counts.values())
        failed |= share > limit
        print(f"{name:12} {counts['R']:8} {counts['L']:8} {counts['SL']:8} {share:7.2f}")
    print(f"vt share: {'fails' if failed else 'passes'}, limit {limit:g}% SLVT")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(float(sys.argv[1]), sys.argv[2], sys.argv[3]))

#!/usr/bin/env python3
"""Copy of a block's LEF with each supply pin rectangle cut into abutting pieces.

The metal is unchanged. A solver that draws a block's current at the middle of each pin shape then
draws it at the middle of each piece. Usage: pin_pieces.py IN.lef OUT.lef PIECE_UM
"""
import re
import sys

source, target, piece = sys.argv[1], sys.argv[2], float(sys.argv[3])
grid = 0.001
lines = []
supply = None
cut = 0

for line in open(source):
    start = re.match(r'\s*PIN (\S+)\s*$', line)
    if start:
        supply = None
    if re.match(r'\s*USE (POWER|GROUND) ;', line) and lines and re.match(r'\s*DIRECTION', lines[-1]):
        supply = True
    if re.match(r'\s*END \S+\s*$', line):
        supply = None
    box = re.match(r'(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;', line)
    if supply and box:
        indent = box.group(1)
        x0, y0, x1, y1 = map(float, box.groups()[1:])
        along_x = (x1 - x0) >= (y1 - y0)
        low, high = (x0, x1) if along_x else (y0, y1)
        count = max(1, round((high - low) / piece))
        edges = [low] + [round((low + (high - low) * i / count) / grid) * grid for i in range(1, count)] + [high]
        for a, b in zip(edges, edges[1:]):
            shape = (a, y0, b, y1) if along_x else (x0, a, x1, b)
            lines.append(f"{indent}RECT  {shape[0]:.3f} {shape[1]:.3f} {shape[2]:.3f} {shape[3]:.3f} ;\n")
        cut += count
        continue
    lines.append(line)

if cut == 0:
    sys.exit(f"pin_pieces: no supply pin rectangle found in {source}")
open(target, 'w').write(''.join(lines))
print(f"pin_pieces: {cut} pieces written to {target}")

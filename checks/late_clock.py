#!/usr/bin/env python3
"""Copy of a top netlist with a chain of buffers ahead of one partition's clock pin.

A bad input for the flat timing's skew figure: the partition's registers are then reached that
much later than every other register. Usage: late_clock.py IN.v OUT.v INSTANCE BUFFERS
"""
import re
import sys

source, target, instance, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()
pattern = re.compile(r'(pxb_source %s \(.*?\.clk\()([^)]+)(\))' % re.escape(instance), re.S)
found = pattern.search(text)
if not found:
    sys.exit(f"late clock: no clk pin of {instance} in {source}")
net = found.group(2)
chain = [net] + [f"late_clock_{index}" for index in range(1, count + 1)]
text = text[:found.start(2)] + chain[-1] + text[found.end(2):]
wires = "".join(f" wire {name};\n" for name in chain[1:])
cells = "".join(f" BUFx2_ASAP7_75t_R late_clock_buffer_{index} (.A({a}),\n    .Y({b}));\n"
                for index, (a, b) in enumerate(zip(chain, chain[1:]), 1))
end = text.rfind("endmodule")
text = text[:end] + wires + cells + text[end:]
open(target, "w").write(text)
print(f"late clock: {count} buffers ahead of {instance}/clk in {target}")

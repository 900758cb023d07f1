"""Run-time copy of the 128x64 register file's abstract with its supply rails trimmed.

The kit's rails on M4 end 0.024 um from the edge pins that share their tracks, under the 0.04 um
end-to-end spacing of M4, so that every wire into a pin breaks the rule. The copy starts them
0.096 um in from each edge, as the 64x64 register file does. Nothing else changes.
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
begin = min(text.index("PIN VDD"), text.index("PIN VSS"))
end = text.index("OBS")
rails = re.sub(r"RECT 0\.048 (\S+) 8\.312 (\S+) ;", r"RECT 0.096 \1 8.264 \2 ;", text[begin:end])
if rails == text[begin:end]:
    sys.exit(f"{source}: no supply rails at 0.048 um from the edge")
open(target, "w").write(text[:begin] + rails + text[end:])

#!/usr/bin/env python3
"""Run-time copies of the kit's cell models for each threshold voltage.

The kit ships models of the regular cells only. The low and super-low threshold cells behave the
same, so their copies rename the modules and leave out the shared primitives.
"""
import glob
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.M | re.S)


def main(out_dir):
    sources = sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) != 5:
        sys.exit(f"cell models: expected 5 model files in {KIT}, found {len(sources)}")
    os.makedirs(out_dir, exist_ok=True)
    text = "".join(open(path).read() + "\n" for path in sources)
    for flavour in ("R", "L", "SL"):
        copy = text if flavour == "R" else PRIMITIVE.sub("", text).replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
        with open(os.path.join(out_dir, f"cells_{flavour}.v"), "w") as out:
            out.write(copy)


if __name__ == "__main__":
    main(sys.argv[1])

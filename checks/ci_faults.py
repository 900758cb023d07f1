"""Bad copies of the partition's constraints and final layout, one for each fault that CI must catch,
each with a copy of the sign-off configuration that reads it.

usage: ci_faults.py OUT_DIR FAULT
       ci_faults.py --judge REPORT.json CHECK (exit 0 when that check failed, as it must)
faults: unconstrained unmatched slack macro supply unrouted short
"""

import json

import os
import re
import sys

CONFIG = "signoff/pxb_source.toml"
DEF = "build/pxb_source/final/pxb_source.def"
SDC_DIR = "constraints/pxb_source"


def config_with(out_dir, fault, sdc=None, def_path=None):
    text = open(CONFIG).read()
    if sdc:
        text = text.replace(f'sdc = ["{SDC_DIR}/func.sdc"]', f'sdc = ["{sdc}"]')
    if def_path:
        text = re.sub(r'^def = ".*"$', f'def = "{def_path}"', text, flags=re.M)
    path = os.path.join(out_dir, f"{fault}.toml")
    open(path, "w").write(text)
    return path


def func_sdc(out_dir, fault, edit):
    text = edit(open(f"{SDC_DIR}/func.sdc").read())
    path = os.path.join(out_dir, f"{fault}_func.sdc")
    open(path, "w").write(text)
    return path


def bad_def(out_dir, fault, edit):
    text = open(DEF).read()
    changed = edit(text)
    if changed == text:
        sys.exit(f"ci faults: {fault}: the edit changed nothing")
    path = os.path.join(out_dir, f"{fault}.def")
    open(path, "w").write(changed)
    return path


def net_block(text, name):
    match = re.search(rf"^    - {re.escape(name)} .*?;\s*$", text, re.M | re.S)
    return match


def main(out_dir, fault):
    os.makedirs(out_dir, exist_ok=True)
    if fault == "unconstrained":
        # the sticky error output loses its output delay
        ports = open(f"{SDC_DIR}/ports.sdc").read().replace(" bist_fail err scan_out", " bist_fail scan_out")
        ports_path = os.path.join(out_dir, "unconstrained_ports.sdc")
        open(ports_path, "w").write(ports)
        sdc = func_sdc(out_dir, fault, lambda text: text.replace(f"source {SDC_DIR}/ports.sdc", f"source {ports_path}"))
        config_with(out_dir, fault, sdc=sdc)
    elif fault == "unmatched":
        sdc = func_sdc(out_dir, fault, lambda text: text + "set_false_path -to [get_pins {u_ingress.no_such_register/D}]\n")
        config_with(out_dir, fault, sdc=sdc)
    elif fault == "slack":
        sdc = func_sdc(out_dir, fault, lambda text: text.replace("set clock_period 740.7", "set clock_period 600.0"))
        config_with(out_dir, fault, sdc=sdc)
    elif fault == "macro":
        # the second tag register file on top of the first
        def edit(text):
            first = re.search(r"- g_tag\\\[0\\\]\.u_ram\.u_macro fakeregfile_64x64 \+ FIXED \( (\d+) (\d+) \)", text)
            return re.sub(r"(- g_tag\\\[1\\\]\.u_ram\.u_macro fakeregfile_64x64 \+ FIXED \( )\d+ \d+( \))",
                          rf"\g<1>{first.group(1)} {first.group(2)}\2", text)
        config_with(out_dir, fault, def_path=bad_def(out_dir, fault, edit))
    elif fault == "supply":
        # no cell's ground pin on the ground net
        config_with(out_dir, fault, def_path=bad_def(out_dir, fault, lambda text: text.replace(
            "- VSS ( PIN VSS ) ( * VSS )", "- VSS ( PIN VSS )", 1)))
    elif fault == "unrouted":
        def edit(text):
            block = net_block(text, "_00001_")
            head = block.group(0).split("\n")[0]
            return text[:block.start()] + head.rstrip() + " ;" + text[block.end():]
        config_with(out_dir, fault, def_path=bad_def(out_dir, fault, edit))
    elif fault == "short":
        # a wire of one net laid over the first wire of another
        def edit(text):
            victim = net_block(text, "_00002_")
            wire = re.search(r"\+ ROUTED (M\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", victim.group(0))
            layer, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            block = net_block(text, "_00001_")
            extra = f"\n      NEW {layer} ( {x1} {y1} ) ( {x2} {y2} )"
            body = block.group(0)
            cut = body.rstrip().rfind(";")
            return text[:block.start()] + body[:cut].rstrip() + extra + " ;" + text[block.end():]
        config_with(out_dir, fault, def_path=bad_def(out_dir, fault, edit))
    else:
        sys.exit(f"ci faults: no fault {fault}")
    print(f"ci faults: {fault} written to {out_dir}")


def judge(report_path, check):
    try:
        verdict = json.load(open(report_path))["checks"][check]["status"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"ci faults: no verdict of {check} in {report_path} ({error})")
    print(f"ci faults: {check} {verdict} in {report_path}")
    sys.exit(0 if verdict.lower() == "fail" else 1)


if __name__ == "__main__":
    if sys.argv[1] == "--judge":
        judge(sys.argv[2], sys.argv[3])
    else:
        main(sys.argv[1], sys.argv[2])

#!/usr/bin/env python3
"""Netlist copies and verdicts for the memory BIST runs on the routed netlists."""
import os
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\s*$")
SUMMARY = re.compile(r"^(\d+) cycles, (\d+) errors$", re.M)
BIST_FAIL = re.compile(r"BIST fail ([01]{6}), expected ([01]{6})")


def copy(source, target, module):
    if not os.path.isfile(source):
        sys.exit(f"bist: no netlist {source}")
    kept = []
    dropped = 0
    with open(source) as netlist:
        for line in netlist:
            if PHYSICAL.match(line):
                dropped += 1
            else:
                kept.append(line)
    modules = [line.split()[1] for line in kept if line.startswith("module ")]
    if modules != [module]:
        sys.exit(f"bist: {source} holds modules {modules or 'none'}, where only {module} is expected")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as out:
        out.writelines(kept)
    print(f"bist: {source}, {dropped} tap, filler and decap cells left out")


def judge(log, status, fault):
    if not os.path.isfile(log):
        return False, "no log"
    text = open(log, errors="replace").read()
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    summary = SUMMARY.search(text)
    if status not in (0, 1) or not summary:
        return False, f"the run did not finish (exit {status})"
    errors = [line for line in lines if line.startswith("ERROR")]
    reports = BIST_FAIL.findall(text)

    if fault == "no":
        if status == 0 and not errors and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text:
            return True, "pass"
        first = errors[0] if errors else "no BENCH PASS"
        return False, f"fail, {summary.group(2)} errors, first: {first}"

    if ("111111", "000000") in reports and "BENCH FAIL" in text:
        return True, "fault detected, BIST fail 111111 where 000000 is expected"
    seen = ", ".join(f"{got} where {want} is expected" for got, want in reports) or "no fail bits reported"
    return False, f"fault missed, BIST fail {seen}"


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "copy":
        copy(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "judge" and sys.argv[4] in ("yes", "no"):
        passed, result = judge(sys.argv[2], int(sys.argv[3]), sys.argv[4])
        print(result)
        sys.exit(0 if passed else 1)
    else:
        sys.exit("usage: bist_netlist.py copy NETLIST COPY MODULE | judge LOG STATUS yes|no")


if __name__ == "__main__":
    main()

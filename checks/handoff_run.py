#!/usr/bin/env python3
"""A hand-off folder holds the views of one sign-off run, whole.

usage: handoff_run.py HANDOFF_DIR PARTITION TOP

Each level's folder must hold every view, each as its SHA256SUMS lists it. Each level's GDS must be
the one that its sign-off report (signoff.json) read, and the partition's GDS, LEF and Liberty views
must be those that the top's sign-off read.
"""
import hashlib
import json
import os
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "bist")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def views(level):
    return ([f"{level}{suffix}" for suffix in (".gds", ".lef", ".v", ".spef")]
            + [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}_{mode}.sdc" for mode in MODES]
            + ["signoff.json"])


def read_by_report(report, name):
    """The digest that the report gives for the file of this name, or None."""
    found = [value for path, value in report["inputs"].items() if os.path.basename(path) == name]
    return found[0] if len(found) == 1 else None


def check_level(folder, level, faults):
    listed = {}
    with open(os.path.join(folder, "SHA256SUMS")) as sums:
        for number, line in enumerate(sums, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{level}/SHA256SUMS line {number} unreadable")
            listed[fields[1]] = fields[0]
    actual = {}
    for name in views(level):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            faults.append(f"{level}/{name} is missing")
            continue
        actual[name] = digest(path)
        if listed.get(name) != actual[name]:
            faults.append(f"{level}/{name} differs from its line in SHA256SUMS")
    with open(os.path.join(folder, "signoff.json")) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        faults.append(f"{level}/signoff.json is the report of {report.get('top')}")
    print(f"handoff run: {level}, sign-off {report.get('verdict')}, {len(actual)} views")
    return actual, report


def main(handoff, partition, top):
    faults = []
    partition_views, partition_report = check_level(os.path.join(handoff, partition), partition, faults)
    top_views, top_report = check_level(os.path.join(handoff, top), top, faults)

    checked = [(partition, partition_report, partition_views, f"{partition}.gds"),
               (top, top_report, top_views, f"{top}.gds")]
    checked += [(top, top_report, partition_views, name)
                for name in [f"{partition}.gds", f"{partition}.lef"] + [f"{partition}_{c}.lib" for c in CORNERS]]
    for level, report, delivered, name in checked:
        recorded = read_by_report(report, name)
        if recorded is None:
            faults.append(f"the sign-off of {level} names no single {name}")
        elif name in delivered and delivered[name] != recorded:
            faults.append(f"{name} is not the file that the sign-off of {level} read")
    return faults


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    try:
        faults = main(*sys.argv[1:])
    except (OSError, ValueError, KeyError) as error:
        faults = [f"unreadable hand-off: {error}"]
    for text in faults[:30]:
        print(f"handoff run: {text}")
    if faults:
        print(f"handoff run: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("handoff run: PASS")

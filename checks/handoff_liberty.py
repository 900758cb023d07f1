#!/usr/bin/env python3
"""Compare a partition's Liberty view with the timing of its routed layout.

usage: handoff_liberty.py LIBERTY CELL TIMING LIMIT_PS LATE_DERATE EARLY_DERATE

TIMING holds the lines that checks/handoff_timing.tcl writes (port, figure, edge, ps). Each figure is
compared with the first entry of the view's table for the same port and edge, which stands for an
ideal clock, zero input slew and no load: setup and hold constraints against clk, and the late and
early clock-to-output delays. The reader of the view derates its delays as those of any cell, and
not its constraints, so the delays are compared after the derates given.
"""
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)
DELAY = {"rise": "cell_rise", "fall": "cell_fall"}
CONSTRAINT = {"rise": "rise_constraint", "fall": "fall_constraint"}


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty at offset {position}")
            return
        position = match.end()
        comment, string, mark, continuation, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.attributes, self.groups = {}, []


def parse(text):
    """Groups, simple attributes (name : value) and complex ones (name (values)), as a tree."""
    root = Group("root", [])
    stack = [root]
    words = list(tokens(text))
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        following = words[index + 1] if index + 1 < len(words) else None
        if following == ":":
            stack[-1].attributes[word] = words[index + 2]
            index += 3
            continue
        if following == "(":
            end = words.index(")", index)
            values = [value for value in words[index + 2:end] if value != ","]
            index = end + 1
            if index < len(words) and words[index] == "{":
                group = Group(word, values)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[word] = values
            continue
        raise ValueError(f"unexpected Liberty word {word!r}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces in the Liberty")
    return root


def first_value(timing, table):
    for group in timing.groups:
        if group.kind == table:
            values = group.attributes.get("values")
            if not values:
                raise ValueError(f"{table} without values")
            return float(values[0].split(",")[0])
    return None


def view_figures(root, cell_name):
    """{(port, figure, edge): ps} from the cell's timing groups related to its clock."""
    cells = [group for library in root.groups for group in library.groups
             if group.kind == "cell" and group.names == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {cell_name}")
    pins = [pin for group in cells[0].groups for pin in ([group] + group.groups) if pin.kind == "pin"]
    figures = {}
    for pin in pins:
        port = pin.names[0]
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                figure, tables = kind.split("_")[0], CONSTRAINT
            elif kind == "rising_edge":
                # the early delays stand in the groups with an sdf_cond
                figure, tables = ("early" if "sdf_cond" in timing.attributes else "late"), DELAY
            else:
                continue
            for edge, table in tables.items():
                value = first_value(timing, table)
                if value is not None:
                    figures[(port, figure, edge)] = value
    return figures


def main(liberty_path, cell_name, timing_path, limit, derates):
    with open(liberty_path) as liberty:
        view = view_figures(parse(liberty.read()), cell_name)
    view = {key: value * derates.get(key[1], 1.0) for key, value in view.items()}
    measured = {}
    with open(timing_path) as timing:
        for number, line in enumerate(timing, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"handoff liberty: FAIL, {timing_path} line {number} unreadable: {line.strip()}")
            measured[tuple(fields[:3])] = float(fields[3])
    if not measured:
        sys.exit(f"handoff liberty: FAIL, no figures in {timing_path}")

    faults, worst = [], {}
    for key, value in sorted(measured.items()):
        if key not in view:
            faults.append(f"{' '.join(key)}: {value:.2f} ps in the layout, no arc in the view")
            continue
        difference = view[key] - value
        figure = key[1]
        if figure not in worst or abs(difference) > abs(worst[figure][0]):
            worst[figure] = (difference, key)
        if abs(difference) > limit:
            faults.append(f"{' '.join(key)}: view {view[key]:.2f} ps, layout {value:.2f} ps")
    ports = {key[0] for key in measured}
    for key in sorted(view):
        if key[0] in ports and key not in measured:
            faults.append(f"{' '.join(key)}: {view[key]:.2f} ps in the view, no path in the layout")

    print(f"handoff liberty: {len(measured)} figures of {len(ports)} ports, limit {limit:g} ps,"
          f" delays derated by {derates['late']:g} and {derates['early']:g}")
    for figure in ("setup", "hold", "late", "early"):
        if figure in worst:
            difference, key = worst[figure]
            print(f"handoff liberty: {figure:5} worst view minus layout {difference:+7.2f} ps ({key[0]} {key[2]})")
    for text in faults[:30]:
        print(f"handoff liberty: {text}")
    if faults:
        print(f"handoff liberty: FAIL, {len(faults)} faults")
        return 1
    print("handoff liberty: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    try:
        status = main(sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]),
                      {"late": float(sys.argv[5]), "early": float(sys.argv[6])})
    except (OSError, ValueError) as error:
        sys.exit(f"handoff liberty: FAIL, {error}")
    sys.exit(status)

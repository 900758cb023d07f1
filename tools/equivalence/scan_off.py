#!/usr/bin/env python3
# scan_off.py NETLIST OUT [PARTITION ...], with the partitions in the RTL's chain order
import re
import sys

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"


def fail(message):
    sys.exit(f"scan_off: {message}")


def pin_span(statement, pin):
    match = re.search(r"\.%s\s*\(" % pin, statement)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(statement)):
        if statement[index] == "(":
            depth += 1
        elif statement[index] == ")":
            depth -= 1
            if depth == 0:
                return match.end(), index
    fail(f"unbalanced connection of {pin}")


def main():
    if len(sys.argv) < 3:
        fail("usage: scan_off.py NETLIST OUT [PARTITION ...]")
    source, target, chain = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{source} must hold exactly one module")
    if re.search(r"\\\S*;", text):
        fail(f"{source} has an escaped name with a semicolon")

    # scan_out becomes a plain wire, as the reference loses the port too
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUT not in ports:
        fail(f"{source} has no {SCAN_OUT} port")
    ports.remove(SCAN_OUT)
    head = text[: header.start(1)] + ",\n    ".join(ports) + ");"
    body = text[header.end():]
    body, count = re.subn(r"^(\s*)output(\s*\[[^]]*\]\s*%s\s*;)" % SCAN_OUT, r"\1wire\2", body, flags=re.M)
    if count != 1:
        fail(f"{source} declares {SCAN_OUT} {count} times")

    # instances with no pins (fill, tap and decap cells) have no function
    statements = body.split(";")
    kept = []
    dropped = 0
    instances = {}
    for statement in statements:
        if re.fullmatch(r"\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\)\s*", statement):
            dropped += 1
            continue
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\S+)\s*\(", statement)
        if match and match.group(2) in chain:
            instances[match.group(2)] = len(kept)
        kept.append(statement)

    # The first partition's scan_in pins take the scan_in port and each later one's take the scan_out
    # pins of the one before, as in the RTL. The top's own chain segments are left dangling.
    missing = [name for name in chain if name not in instances]
    if missing:
        fail(f"no instance {' '.join(missing)} in {source}")
    driver = SCAN_IN
    for name in chain:
        statement = kept[instances[name]]
        span_in = pin_span(statement, SCAN_IN)
        span_out = pin_span(statement, SCAN_OUT)
        if span_in is None or span_out is None:
            fail(f"{name} lacks a {SCAN_IN} or {SCAN_OUT} connection")
        following = statement[span_out[0]:span_out[1]]
        kept[instances[name]] = statement[: span_in[0]] + driver + statement[span_in[1]:]
        driver = following

    with open(target, "w") as handle:
        handle.write(head + ";".join(kept))
    print(f"scan_off: {SCAN_OUT} off, {len(chain)} partitions reconnected, {dropped} pinless instances left out")


if __name__ == "__main__":
    main()

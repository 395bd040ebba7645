#!/usr/bin/env python3
# ============================================================================
# strip_outputs.py: turn named outputs of a netlist into wires
# ============================================================================
"""Usage: strip_outputs.py NETLIST OUT TOP PORT... [--tie CELL.PIN=VALUE]...

The equivalence check compares the netlist with a reference that lacks the
scan outputs, so the copy keeps their drivers on plain wires. A hardened
block's scan input, which the RTL ties low and the flow stitches into a
chain, gets its tie back in the copy (--tie), since the check compares a
block's inputs.
"""

import re
import sys


def strip(text, top, ports):
    head = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not head:
        raise SystemExit(f"strip_outputs.py: module {top} not found")

    names = [name.strip() for name in head.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"strip_outputs.py: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = head.end()
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, body_start)
    body = text[body_start:end.start()]

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            raise SystemExit(f"strip_outputs.py: no single output declaration of {port}")

    header = text[:head.start()] + f"module {top} ({kept});"
    return header + body + text[end.start():]


def tie(text, cell, pin, value):
    instance = re.compile(rf"^\s*{re.escape(cell)}\s+\S+\s*\(", re.M)
    connection = re.compile(rf"\.{re.escape(pin)}\s*\(")
    pieces = []
    position = 0
    count = 0
    for match in instance.finditer(text):
        end = text.index(");", match.end())
        found = connection.search(text, match.end(), end)
        if not found:
            raise SystemExit(f"strip_outputs.py: an instance of {cell} has no pin {pin}")
        depth = 1
        close = found.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[close], 0)
            close += 1
        pieces.append(text[position:found.end()] + value + ")")
        position = close
        count += 1
    if count == 0:
        raise SystemExit(f"strip_outputs.py: no instance of {cell}")
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    arguments = sys.argv[1:]
    ties = []
    while "--tie" in arguments:
        index = arguments.index("--tie")
        ties.append(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) < 4:
        raise SystemExit(__doc__)
    source, target, top, ports = arguments[0], arguments[1], arguments[2], arguments[3:]
    with open(source) as handle:
        text = handle.read()
    text = strip(text, top, ports)
    for entry in ties:
        target_pin, value = entry.split("=", 1)
        cell, pin = target_pin.split(".", 1)
        text, count = tie(text, cell, pin, value)
        print(f"strip_outputs.py: {cell}.{pin} tied to {value} in {count} instances")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

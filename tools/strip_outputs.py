#!/usr/bin/env python3
# ============================================================================
# strip_outputs.py: turn named outputs of a netlist into wires
# ============================================================================
"""Usage: strip_outputs.py NETLIST OUT TOP PORT...

The equivalence check compares the netlist with a reference that lacks the
scan outputs, so the copy keeps their drivers on plain wires.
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


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))


if __name__ == "__main__":
    main()

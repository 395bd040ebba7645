#!/usr/bin/env python3
# ============================================================================
# prefix_modules.py: copy of a release's RTL with renamed modules
# ============================================================================
"""Copies the RTL files that a release's design.json lists into one folder,
with every module that they define renamed by a prefix, and prints the
paths of the copies in the design's order."""

import argparse
import json
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="root of the release's files")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as handle:
        files = json.load(handle)["files"]
    if not files:
        sys.exit(f"prefix_modules: {args.source}/design.json lists no RTL file")

    texts = {}
    for name in files:
        with open(os.path.join(args.source, name)) as handle:
            texts[name] = handle.read()

    modules = sorted({module for text in texts.values() for module in MODULE.findall(text)})
    if not modules:
        sys.exit(f"prefix_modules: no module is defined in the files of {args.source}")

    # Kit cells and SRAM models are not defined here, so they keep their names
    # and both designs share one model of each.
    pattern = re.compile(r"\b(" + "|".join(re.escape(module) for module in modules) + r")\b")

    os.makedirs(args.out, exist_ok=True)
    for name, text in texts.items():
        path = os.path.join(args.out, args.prefix + os.path.basename(name))
        with open(path, "w") as handle:
            handle.write(pattern.sub(lambda match: args.prefix + match.group(1), text))
        print(path)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# copy_design.py: design description of the patched copy
# ============================================================================

import json
import sys

# Paths of the copy count from the repository root, as the sign-off command
# and the testbench read them from there. The specification stays that of
# the repository, whose documents describe both releases.
COPIED = ("rtl/", "tb/", "tests/", "model/")


def moved(path, source):
    if path.startswith(COPIED):
        return f"{source}/{path}"
    return path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: copy_design.py SOURCE_FOLDER")
    source = sys.argv[1].rstrip("/")

    with open(f"{source}/design.json") as file:
        design = json.load(file)

    design["files"] = [moved(path, source) for path in design["files"]]
    design["inc"] = [moved(path, source) for path in design["inc"]]
    design["model"] = moved(design["model"], source)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, source) for path in bench[key]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()

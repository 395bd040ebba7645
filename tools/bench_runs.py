#!/usr/bin/env python3
# ============================================================================
# bench_runs.py: simulator arguments of each bench run
# ============================================================================
"""Prints one line per run of design.json's bench: sources, then plusargs."""

import glob
import json
import sys


def main():
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    sources = design["files"] + [f"macros/{name}.v" for name in design["macros"]]
    sources += sorted(glob.glob("macros/*_ASAP7_75t_R.v")) + bench["files"]
    includes = [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    timescale = ["--timescale", bench.get("timescale") or "1ns/1ps"]

    for plusargs in bench["plusargs"] or [""]:
        print(" ".join(sources + includes + timescale + [plusargs, f"+period_ns={period}"]).strip())


if __name__ == "__main__":
    main()

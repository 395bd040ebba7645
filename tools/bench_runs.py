#!/usr/bin/env python3
# ============================================================================
# bench_runs.py: simulator arguments of each bench run
# ============================================================================
"""Prints one line per run of design.json's bench: sources, then plusargs."""

import glob
import json
import os
import sys


def main():
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    # A macro that is a level of this design (the tile) runs as its RTL, which
    # the file list already holds; the others run on their models.
    levels = {os.path.splitext(os.path.basename(name))[0] for name in design["files"]}
    models = [f"macros/{name}.v" for name in design["macros"] if name not in levels]
    for model in models:
        if not os.path.isfile(model):
            sys.exit(f"bench_runs.py: no model {model} for a macro of {sys.argv[1]}")
    sources = design["files"] + models
    sources += sorted(glob.glob("macros/*_ASAP7_75t_R.v")) + bench["files"]
    includes = [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    timescale = ["--timescale", bench.get("timescale") or "1ns/1ps"]

    for plusargs in bench["plusargs"] or [""]:
        print(" ".join(sources + includes + timescale + [plusargs, f"+period_ns={period}"]).strip())


if __name__ == "__main__":
    main()

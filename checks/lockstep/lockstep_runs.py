#!/usr/bin/env python3
# ============================================================================
# lockstep_runs.py: simulator arguments of each lockstep run
# ============================================================================
"""Prints one line per run of design.json's bench, as make sim runs it, with
the RTL under test taken from a folder of choice and the renamed release
files and the harness added."""

import argparse
import glob
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/")
    parser.add_argument("--release", required=True, help="list of the release's renamed files")
    parser.add_argument("--harness", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    current = [os.path.join(args.rtl, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name
               for name in design["files"]]

    # A hardened level among the macros runs as its own RTL, which the files
    # already hold. Every other macro needs its model.
    rtl_modules = {os.path.splitext(os.path.basename(name))[0] for name in design["files"]}
    models = [f"macros/{name}.v" for name in design["macros"] if name not in rtl_modules]

    with open(args.release) as handle:
        release = handle.read().split()

    sources = current + models + sorted(glob.glob("macros/*_ASAP7_75t_R.v")) + release
    sources += bench["files"] + [args.harness]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing or not release:
        sys.exit("lockstep_runs: missing sources: " + (" ".join(missing) or args.release))

    includes = [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    timescale = ["--timescale", bench.get("timescale") or "1ns/1ps"]
    if not bench["plusargs"]:
        sys.exit(f"lockstep_runs: {args.design} names no bench run")
    for plusargs in bench["plusargs"]:
        print(" ".join(sources + includes + timescale + [plusargs, f"+period_ns={period}"]))


if __name__ == "__main__":
    main()

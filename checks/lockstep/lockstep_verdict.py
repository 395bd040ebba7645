#!/usr/bin/env python3
# ============================================================================
# lockstep_verdict.py: result of every lockstep run in a folder
# ============================================================================
"""Reads runN.log and runN.status for each line of runs.txt. A run passes
when the simulator exited 0, the testbench reached its verdict, and the
harness compared cycles of both clocks with no mismatch and no memory gate
fault. A BENCH FAIL of the testbench's own checks is shown, since make sim
counts it, and a watchdog time-out fails the run. With --expect-mismatch
the folder passes only when every run reached the harness's result and at
least one of them reported a mismatch."""

import argparse
import os
import re
import sys

RESULT = re.compile(r"^lockstep: (\d+) cycles compared \((\d+) clk_core, (\d+) hclk\), (\d+) mismatches$",
                    re.MULTILINE)
GATES = re.compile(r"^lockstep: (\d+) memory clock gates held to their enables, (\d+) faults$", re.MULTILINE)
MISMATCH = re.compile(r"lockstep mismatch at .*$", re.MULTILINE)


def read(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--expect-mismatch", action="store_true")
    args = parser.parse_args()

    with open(os.path.join(args.folder, "runs.txt")) as handle:
        plusargs = [line.split()[-2] for line in handle if line.strip()]
    if not plusargs:
        sys.exit(f"lockstep: {args.folder}/runs.txt lists no run")

    failed = 0
    caught = 0
    bench_failures = []
    for index, name in enumerate(plusargs, start=1):
        log = read(os.path.join(args.folder, f"run{index}.log"))
        status = read(os.path.join(args.folder, f"run{index}.status"))
        result = RESULT.search(log or "")
        gates = GATES.search(log or "")
        problems = []

        if log is None or status is None:
            problems.append("no log or exit status")
        elif status.strip() != "0":
            problems.append(f"simulator exit {status.strip()}")
        bench_failed = log is not None and re.search(r"^BENCH FAIL", log, re.MULTILINE) is not None
        if log is not None and not bench_failed and not re.search(r"^BENCH PASS", log, re.MULTILINE):
            problems.append("no testbench verdict")
        if log is not None and "watchdog time-out" in log:
            problems.append("watchdog time-out")
        elif bench_failed:
            bench_failures.append(index)
        if not result:
            problems.append("no lockstep result")
        elif int(result.group(2)) == 0 or int(result.group(3)) == 0:
            problems.append("a clock with no compared cycle")
        elif int(result.group(4)) > 0:
            problems.append(f"{result.group(4)} mismatches")
        if not gates:
            problems.append("no memory gate result")
        elif int(gates.group(2)) > 0:
            problems.append(f"{gates.group(2)} memory gate faults")

        summary = result.group(0) if result else "lockstep: no result"
        if gates:
            summary += f"; {gates.group(1)} gates, {gates.group(2)} faults"
        notes = problems + (["BENCH FAIL"] if index in bench_failures else [])
        print(f"run {index:2d} {name:45s} {summary}" + (f" [{', '.join(notes)}]" if notes else ""))

        if result and int(result.group(4)) > 0:
            caught += 1
            first = MISMATCH.search(log)
            if first:
                print(f"         first: {first.group(0)}")
        if problems:
            failed += 1

    if args.expect_mismatch:
        complete = all(RESULT.search(read(os.path.join(args.folder, f"run{index}.log")) or "")
                       for index in range(1, len(plusargs) + 1))
        print(f"lockstep: a mismatch in {caught} of {len(plusargs)} runs")
        if not complete:
            sys.exit("lockstep: a run ended without the harness's result, so the mismatch count is not known")
        if caught == 0:
            sys.exit("lockstep: no run found the fault")
        return

    print(f"lockstep: {len(plusargs) - failed} of {len(plusargs)} runs passed")
    if bench_failures:
        print("lockstep: the testbench's own checks failed in run " + ", ".join(map(str, bench_failures))
              + ", which is judged apart from the lockstep")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# bench_mutants.py: testbench runs against deliberate RTL faults
# ==============================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

PATCH_DIR   = "tests/mutants"
COPIED      = ["rtl", "tb", "tests/cases", "macros", "design.json"]
TOOLS       = ["verilator", "patch", "make", os.environ.get("CXX", "g++"), "sh"]
BUILD_LIMIT = 3600
POLL_SECONDS = 2

WORK   = os.environ.get("BENCH_MUTANTS_DIR", "build/bench_mutants")
BUILDS = int(os.environ.get("BENCH_MUTANTS_BUILDS", "4"))
JOBS   = int(os.environ.get("BENCH_MUTANTS_JOBS", "1"))

BENCH_DIR = "bench"
BINARY    = f"{BENCH_DIR}/obj/dpd_adapter_tb"
CLEAN     = "clean"

failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def stop(message):
    fail(message)
    print(f"bench_mutants: {len(failures)} failures")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_bench():
    for path in COPIED + ["tb/run_bench.sh"]:
        if not os.path.exists(path):
            stop(f"{path} is missing")
    for tool in TOOLS:
        if shutil.which(tool) is None:
            stop(f"{tool} is not on PATH")
    try:
        with open("design.json") as handle:
            bench = json.load(handle)["bench"]
        runs    = list(bench["plusargs"])
        seconds = float(bench["seconds"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"design.json gives no bench runs and time limit ({error})")
    if not runs:
        stop("design.json lists no bench runs")
    return runs, seconds


def read_patches(paths):
    if not paths:
        paths = sorted(glob.glob(f"{PATCH_DIR}/*.patch"))
    if not paths:
        stop(f"no patches under {PATCH_DIR}")
    patches = []
    for path in paths:
        if not os.path.isfile(path):
            stop(f"{path} is missing")
        with open(path) as handle:
            text = handle.read()
        if not text.startswith("deliberate test bug"):
            fail(f"{path} does not begin with 'deliberate test bug'")
        targets = re.findall(r"^\+\+\+ b/(\S+)", text, re.M)
        if not targets:
            fail(f"{path} changes no file")
        for target in targets:
            if not target.startswith("rtl/"):
                fail(f"{path} changes {target}, outside rtl/")
        name = os.path.splitext(os.path.basename(path))[0]
        patches.append((name, os.path.abspath(path)))
    if failures:
        stop("the patches above are not deliberate RTL faults")
    return patches


# ------------------------------------------------------------------------------
# One copy of the design, built and run
# ------------------------------------------------------------------------------

def log_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",").replace("=", "_")


def verdict(folder, plusargs):
    path = f"{folder}/{BENCH_DIR}/{log_name(plusargs)}.log"
    if not os.path.exists(path):
        return "not run", ""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
    checks   = [line for line in lines if line.startswith("CHECK FAILED")]
    first    = checks[0] if checks else ""
    if not verdicts:
        return "no verdict", first
    if verdicts[-1] == "BENCH PASS":
        return "pass", first
    return "fail", first


def prepare(name, patch):
    folder = f"{WORK}/{name}"
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(f"{folder}/tests")
    for path in COPIED:
        if os.path.isdir(path):
            shutil.copytree(path, f"{folder}/{path}")
        else:
            shutil.copy2(path, f"{folder}/{path}")
    if patch is None:
        return folder, ""
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", patch],
                            cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        return None, (result.stdout + result.stderr).strip().splitlines()[-1:]
    return folder, ""


# The build gets BUILD_LIMIT seconds and each run the bench's own limit, so
# a run that stops advancing is ended and counted as a hang.
def build_and_run(name, patch, runs, run_limit, keep):
    started = time.time()
    folder, problem = prepare(name, patch)
    if folder is None:
        return {"name": name, "state": "no apply", "detail": problem, "runs": {}, "seconds": 0.0}

    environment = dict(os.environ, BUILD_DIR=BENCH_DIR, JOBS=str(JOBS))
    output = open(f"{folder}/run_bench.log", "w")
    process = subprocess.Popen(["sh", "tb/run_bench.sh"], cwd=folder, env=environment,
                               stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
    run_started = None
    finished    = 0
    hung        = None
    while process.poll() is None:
        time.sleep(POLL_SECONDS)
        now = time.time()
        with open(f"{folder}/run_bench.log", errors="replace") as handle:
            done = sum(1 for line in handle if any(line.startswith(f"{run}: ") for run in runs))
        if run_started is None and os.path.exists(f"{folder}/{BINARY}"):
            run_started = now
        if done != finished:
            finished    = done
            run_started = now
        if run_started is None and now - started > BUILD_LIMIT:
            hung = "build"
        elif run_started is not None and now - run_started > run_limit:
            hung = runs[min(finished, len(runs) - 1)]
        if hung is not None:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            break
    output.close()

    result = {"name": name, "state": "ran", "detail": "", "runs": {}, "seconds": time.time() - started}
    if hung == "build":
        result["state"]  = "build hang"
        result["detail"] = [f"the build ran past {BUILD_LIMIT} s"]
    elif not os.path.exists(f"{folder}/{BINARY}"):
        result["state"] = "build failed"
        with open(f"{folder}/run_bench.log", errors="replace") as handle:
            result["detail"] = [line.rstrip() for line in handle if "%Error" in line][:3]
    else:
        for run in runs:
            state, first = verdict(folder, run)
            if run == hung:
                state = "hang"
            result["runs"][run] = (state, first)
    if not keep:
        shutil.rmtree(f"{folder}/{BENCH_DIR}/obj", ignore_errors=True)
    return result


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def short(run):
    return run.replace("+test=", "")


def report(results, runs):
    clean = results[CLEAN]
    width = max(len(name) for name in results) + 2
    print()
    print(f"{'patch':<{width}}{'result':<14}{'minutes':>8}  caught by")
    for name in [CLEAN] + sorted(name for name in results if name != CLEAN):
        result  = results[name]
        minutes = f"{result['seconds'] / 60:.1f}"
        if result["state"] != "ran":
            state   = "broken" if name != CLEAN else result["state"]
            caught  = f"{result['state']}: {' '.join(result['detail'])}"
        elif name == CLEAN:
            passed = [run for run in runs if result["runs"][run][0] == "pass"]
            state  = "pass" if len(passed) == len(runs) else "fail"
            caught = f"{len(passed)} of {len(runs)} runs pass"
        else:
            caught_by = [f"{short(run)} ({result['runs'][run][0]})" for run in runs
                         if result["runs"][run][0] in ("fail", "no verdict", "hang")]
            state     = "caught" if caught_by else "SURVIVED"
            caught    = ", ".join(caught_by) if caught_by else "no run failed"
        print(f"{name:<{width}}{state:<14}{minutes:>8}  {caught}")

    print()
    print("first failed check of each caught mutant:")
    for name in sorted(name for name in results if name != CLEAN):
        result = results[name]
        for run in runs:
            state, first = result["runs"].get(run, ("", ""))
            if state in ("fail", "no verdict", "hang"):
                print(f"  {name}: {short(run)}: {first or state}")
                break

    if clean["state"] != "ran":
        fail(f"the unmutated copy did not build ({clean['state']})")
    else:
        for run in runs:
            state, first = clean["runs"][run]
            if state != "pass":
                fail(f"the unmutated copy fails {run} ({state}) {first}")
    for name in sorted(name for name in results if name != CLEAN):
        result = results[name]
        if result["state"] != "ran":
            fail(f"{name} is a broken patch ({result['state']})")
        elif not any(state in ("fail", "no verdict", "hang") for state, _ in result["runs"].values()):
            fail(f"{name} survived every run")


def main():
    parser = argparse.ArgumentParser(description="Run the testbench against each deliberate RTL fault.")
    parser.add_argument("patches", nargs="*", help=f"patches to use, all of {PATCH_DIR} by default")
    parser.add_argument("--keep", action="store_true", help="keep each copy's build folder")
    arguments = parser.parse_args()

    runs, run_limit = read_bench()
    patches = read_patches(arguments.patches)
    print(f"{len(patches)} patches, {len(runs)} runs each, {BUILDS} builds at a time with {JOBS} job(s) each")

    started = time.time()
    results = {}
    work    = [(CLEAN, None)] + patches
    with concurrent.futures.ThreadPoolExecutor(max_workers=BUILDS) as pool:
        futures = [pool.submit(build_and_run, name, patch, runs, run_limit, arguments.keep) for name, patch in work]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results[result["name"]] = result
            print(f"done {result['name']} ({result['state']}, {result['seconds'] / 60:.1f} min)", flush=True)

    report(results, runs)
    print(f"total {(time.time() - started) / 60:.1f} min")
    if failures:
        print(f"bench_mutants: {len(failures)} failures")
        sys.exit(1)
    print(f"bench_mutants: every one of {len(patches)} mutants caught, unmutated copy passes")


if __name__ == "__main__":
    main()

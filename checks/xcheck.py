#!/usr/bin/env python3
# ==============================================================================
# xcheck.py: four-state reset run, no unknown control output
# ==============================================================================

import os
import re
import subprocess
import sys

OUTPUTS    = ["coef_valid", "coef_commit", "coef_beat", "hreadyout", "hresp", "irq", "scan_out"]
TIME_LIMIT = 1200

LEVEL = os.environ.get("LEVEL") or "top"
WORK  = os.environ.get("XCHECK_DIR", f"build/checks/{LEVEL}/xcheck")

failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def stop(message):
    fail(message)
    print(f"xcheck: {len(failures)} failures")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def simulate():
    log = f"{WORK}/simulation.log"
    if os.path.exists(log):
        os.remove(log)
    command = ["make", "--no-print-directory", "xcheck", f"XCHECK_DIR={WORK}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        stop(f"the four-state run ran past {TIME_LIMIT} s")
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        stop(f"the four-state run failed (make xcheck, exit {result.returncode})")
    if not os.path.exists(log):
        stop(f"the four-state run wrote no {log}")
    with open(log) as handle:
        return log, [line.strip() for line in handle if line.startswith("xcheck")]


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def main():
    if LEVEL not in ("tile", "top"):
        stop(f"LEVEL is {LEVEL}, which is neither tile nor top")
    # The top's RTL holds the tiles, so the run at the top covers them.
    if LEVEL != "top":
        print(f"xcheck: N/A at the {LEVEL} level")
        return
    log, lines = simulate()
    outputs = {}
    reads = []
    reset = None
    done = None
    for line in lines:
        match = re.fullmatch(r"xcheck output (\w+) samples (\d+) unknown (\d+) last_unknown (never|[\d.]+ ns)", line)
        if match:
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            continue
        match = re.fullmatch(r"xcheck read (0x[0-9a-f]+) (OKAY|ERROR|UNKNOWN|timeout)\b.*", line)
        if match:
            reads.append((match.group(1), match.group(2), line))
            continue
        match = re.fullmatch(r"xcheck reset rst_core_n ([\d.]+) ns (\d+) edges hresetn ([\d.]+) ns (\d+) edges", line)
        if match:
            reset = match.groups()
            continue
        match = re.fullmatch(r"xcheck done checked from ([\d.]+) ns to ([\d.]+) ns", line)
        if match:
            done = match.groups()
            continue
        if line.startswith("xcheck unknown"):
            print(line)
            continue
        stop(f"unexpected line in {log}: {line}")

    if reset is None or done is None:
        stop(f"{log} ends before the run does")
    print(f"resets: rst_core_n low {reset[0]} ns ({reset[1]} core cycles), "
          f"hresetn low {reset[2]} ns ({reset[3]} fabric cycles)")
    print(f"checked at every clock edge from {done[0]} ns to {done[1]} ns")

    for name in OUTPUTS:
        if name not in outputs:
            fail(f"{log} gives no result for {name}")
            continue
        samples, unknown, last = outputs[name]
        known = "never unknown" if last == "never" else f"last unknown at {last}"
        if samples == 0:
            fail(f"{name} was never sampled after reset")
        elif unknown > 0:
            fail(f"{name} unknown in {unknown} of {samples} samples after reset")
        else:
            print(f"pass: {name}: known in all {samples} samples after reset, {known}")

    for address, response, line in reads:
        print(f"read {address}: {line.split(' ', 3)[3]}")
        if response in ("UNKNOWN", "timeout"):
            fail(f"read of {address} ended {response}")
    if not any(response == "OKAY" for _, response, _ in reads):
        fail("no register read completed with OKAY, so the bus was not exercised")

    if failures:
        print(f"xcheck: {len(failures)} failures")
        sys.exit(1)
    print("xcheck: every control output known after reset")


if __name__ == "__main__":
    main()

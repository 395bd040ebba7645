#!/usr/bin/env python3
# ============================================================================
# equivalence_job.py: job file of the netlist against the RTL
# ============================================================================
"""Prints the eqcheck job for inputs/reference.v against inputs/netlist.v."""

import argparse
import re


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--hints", required=True,
                        help="hints.lec of the synthesis run")
    options = parser.parse_args()

    # The hints' head names the keys that the job needs, such as the reading
    # of clock gates that synthesis added.
    needed = []
    with open(options.hints) as hints:
        for line in hints:
            if not line.startswith("#"):
                break
            match = re.match(r"# the job needs (\w+): (\S+)\s*$", line)
            if match:
                needed.append(f"{match.group(1)}: {match.group(2)}")
            elif "needs" in line:
                raise SystemExit(f"equivalence_job.py: unread line in {options.hints}: {line.strip()}")

    # Several clocks need control_rule off, so glitches and crossings are left
    # to sign-off. Scan shift is held off, and the scan outputs are not compared.
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(options.libs.split())}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(options.clocks.split())}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['inputs/stages']",
        *needed,
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()

#!/bin/sh
# ============================================================================
# run_bench.sh: builds the testbench in Verilator and runs each case
# ============================================================================
#
# Usage: tb/run_bench.sh [+test=NAME ...]
# With no argument every run of design.json's bench is made. BUILD_DIR and
# JOBS choose the build folder and the number of build jobs.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build_dir=${BUILD_DIR:-build/tb}
jobs=${JOBS:-2}
mkdir -p "$build_dir"

# Sources, runs and clock period from design.json
python3 - "$build_dir" <<'EOF'
import glob
import json
import os
import sys

folder = sys.argv[1]
with open("design.json") as handle:
    design = json.load(handle)
bench = design["bench"]

# A hardened level among the macros is simulated as its RTL, which the
# files already hold, so only macros with a model of their own are added.
sources = design["files"] + [f"macros/{name}.v" for name in design["macros"]
                             if os.path.exists(f"macros/{name}.v")]
sources += sorted(glob.glob("macros/*_ASAP7_75t_R.v")) + bench["files"]
with open(f"{folder}/sources.f", "w") as handle:
    handle.write("\n".join(sources) + "\n")
with open(f"{folder}/runs.txt", "w") as handle:
    handle.write("\n".join(bench["plusargs"]) + "\n")
with open(f"{folder}/period.txt", "w") as handle:
    handle.write(f"{design['clocks'][0]['period_ns']}\n")
EOF

# Build
# At eight lanes the bench's main file is about 47 MB of C++, which the
# compiler did not finish in 30 minutes with optimization, so it builds
# without.
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
  --build-jobs "$jobs" --top-module dpd_adapter_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir "$build_dir/obj" -o dpd_adapter_tb \
  -f "$build_dir/sources.f" > "$build_dir/build.log" 2>&1 \
  || { tail -n 20 "$build_dir/build.log"; exit 1; }

# Runs
period=$(cat "$build_dir/period.txt")
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$build_dir/runs.txt"
fi

status=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  log="$build_dir/$name.log"
  # shellcheck disable=SC2086
  "$build_dir/obj/dpd_adapter_tb" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  echo "$plusargs: ${verdict:-no verdict}, see $log"
  grep '^FIGURE ' "$log" || true
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done < "$build_dir/runs.txt"

exit $status

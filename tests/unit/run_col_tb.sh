#!/bin/bash
# ============================================================================
# run_col_tb.sh : builds and runs the column unit bench in Verilator
# ============================================================================
# Usage: tests/unit/run_col_tb.sh [WRAPPERS.f] [plusargs...], from anywhere.
# WRAPPERS.f lists the SRAM and clock gate wrappers with their models, by
# default tests/unit/r2c_col_wrappers.f. The bench prints one PASS or FAIL
# line a scenario and the closing count, and exits non-zero on a failure.

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

wrappers=tests/unit/r2c_col_wrappers.f
if [ $# -gt 0 ] && [ -f "$1" ]; then
  wrappers=$1
  shift
fi

out=build/rtl_col/unit
mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal --top-module r2c_col_tb \
  -f tests/unit/r2c_col_tb.f -f "$wrappers" --Mdir "$out" -o col_tb > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

"$out/col_tb" "$@"

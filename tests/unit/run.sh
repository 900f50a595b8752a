#!/bin/sh
# ============================================================================
# run.sh : build and run the unit tests of r2c_ahb and the wrappers
# ============================================================================
# Usage: tests/unit/run.sh [SEED ...], from the repository root.
# The wrapper test checks unknown read data, so it runs in Icarus Verilog,
# which has four-state values. The exit status is 0 only when every run
# prints TEST PASS and no FAIL line.

set -u

build=build/rtl_top/unit
mkdir -p "$build"

seeds="${*:-1 2 3 4 5}"
status=0

# AHB-Lite registers
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module ahb_tb -Mdir "$build/obj_ahb" -f tests/unit/ahb.f \
  > "$build/ahb_build.log" 2>&1 || { echo "ahb_tb: build failed, see $build/ahb_build.log"; exit 1; }

for seed in $seeds; do
  log="$build/ahb_tb_seed$seed.log"
  "$build/obj_ahb/Vahb_tb" "+seed=$seed" > "$log" 2>&1
  if [ $? -eq 0 ] && grep -q '^TEST PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    echo "ahb_tb seed $seed: PASS ($(grep -o '[0-9]* checks' "$log"))"
  else
    echo "ahb_tb seed $seed: FAIL, see $log"
    status=1
  fi
done

# wrappers
iverilog -g2012 -s wrappers_tb -o "$build/wrappers.vvp" -c tests/unit/wrappers.f \
  > "$build/wrappers_build.log" 2>&1 || { echo "wrappers_tb: build failed, see $build/wrappers_build.log"; exit 1; }

for seed in $seeds; do
  log="$build/wrappers_tb_seed$seed.log"
  vvp -n "$build/wrappers.vvp" "+seed=$seed" > "$log" 2>&1
  if [ $? -eq 0 ] && grep -q '^TEST PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    echo "wrappers_tb seed $seed: PASS ($(grep -o '[0-9]* checks' "$log"))"
  else
    echo "wrappers_tb seed $seed: FAIL, see $log"
    status=1
  fi
done

exit $status

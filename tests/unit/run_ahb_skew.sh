#!/bin/sh
# ============================================================================
# run_ahb_skew.sh : builds and runs the reset skew bench of r2c_ahb
# ============================================================================
# Usage: tests/unit/run_ahb_skew.sh [SEED ...], from anywhere. Each seed
# sets another phase of core_clk against hclk. The exit status is 0 only
# when every run passes.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${UNIT_BUILD:-build/rtl_top/unit}
mkdir -p "$build"

verilator --binary --timing --assert -j "${UNIT_JOBS:-4}" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
  --top-module ahb_skew_tb -Mdir "$build/obj_ahb_skew_tb" -f tests/unit/ahb_skew.f \
  > "$build/ahb_skew_tb_build.log" 2>&1 \
  || { echo "ahb_skew_tb: build failed, see $build/ahb_skew_tb_build.log"; exit 1; }

status=0
for seed in ${*:-1 2 3 4 5}; do
  log="$build/ahb_skew_tb_seed$seed.log"
  "$build/obj_ahb_skew_tb/Vahb_skew_tb" "+seed=$seed" > "$log" 2>&1
  result=$?
  if [ "$result" -eq 0 ] && grep -q '^TEST PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    echo "ahb_skew_tb seed $seed: PASS"
  else
    echo "ahb_skew_tb seed $seed: FAIL, see $log"
    grep -m 3 '^FAIL' "$log"
    status=1
  fi
done
exit $status

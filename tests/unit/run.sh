#!/bin/sh
# ============================================================================
# run.sh : build and run every unit testbench of r2c
# ============================================================================
# Usage: tests/unit/run.sh [SEED ...], from the repository root.
# The wrapper test checks unknown read data, so it runs in Icarus Verilog,
# which has four-state values. The exit status is 0 only when every run
# passes.

set -u

build=${UNIT_BUILD:-build/rtl_top/unit}
jobs=${UNIT_JOBS:-4}
mkdir -p "$build"

seeds="${*:-1 2 3 4 5}"
status=0

verilate() {
  top=$1
  list=$2
  verilator --binary --timing --assert -j "$jobs" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
    --top-module "$top" -Mdir "$build/obj_$top" -f "tests/unit/$list" \
    > "$build/${top}_build.log" 2>&1 \
    || { echo "$top: build failed, see $build/${top}_build.log"; status=1; return 1; }
}

# A run passes when it exits with 0, prints its pass line and no FAIL line.
judge() {
  label=$1
  log=$2
  result=$3
  pass_line=$4
  if [ "$result" -eq 0 ] && grep -q "$pass_line" "$log" && ! grep -q '^FAIL' "$log"; then
    echo "$label: PASS"
  else
    echo "$label: FAIL, see $log"
    status=1
  fi
}

run_seeds() {
  top=$1
  pass_line=$2
  for seed in $seeds; do
    log="$build/${top}_seed$seed.log"
    "$build/obj_$top/V$top" "+seed=$seed" > "$log" 2>&1
    judge "$top seed $seed" "$log" $? "$pass_line"
  done
}

# ----------------------------------------------------------------------------
# Configuration unit
# ----------------------------------------------------------------------------
verilate ahb_tb ahb.f && run_seeds ahb_tb '^TEST PASS'

# Two instances apart only in when a reset falls, one seed a clock phase
verilate ahb_skew_tb ahb_skew.f && run_seeds ahb_skew_tb '^TEST PASS'

# ----------------------------------------------------------------------------
# Wrappers
# ----------------------------------------------------------------------------
if iverilog -g2012 -s wrappers_tb -o "$build/wrappers.vvp" -c tests/unit/wrappers.f \
     > "$build/wrappers_build.log" 2>&1; then
  for seed in $seeds; do
    log="$build/wrappers_tb_seed$seed.log"
    vvp -n "$build/wrappers.vvp" "+seed=$seed" > "$log" 2>&1
    judge "wrappers_tb seed $seed" "$log" $? '^TEST PASS'
  done
else
  echo "wrappers_tb: build failed, see $build/wrappers_build.log"
  status=1
fi

# ----------------------------------------------------------------------------
# Ingest and row buffer
# ----------------------------------------------------------------------------
if verilate r2c_ingest_tb ingest.f; then
  log="$build/r2c_ingest_tb.log"
  "$build/obj_r2c_ingest_tb/Vr2c_ingest_tb" > "$log" 2>&1
  judge "r2c_ingest_tb" "$log" $? '^[0-9]* passed, 0 failed'
fi

if verilate r2c_rowbuf_tb rowbuf.f; then
  log="$build/r2c_rowbuf_tb.log"
  "$build/obj_r2c_rowbuf_tb/Vr2c_rowbuf_tb" > "$log" 2>&1
  judge "r2c_rowbuf_tb" "$log" $? '^[0-9]* passed, 0 failed'

  # +collide drives a read and a write into one bank, which the bank
  # assertion must stop.
  log="$build/r2c_rowbuf_tb_collide.log"
  "$build/obj_r2c_rowbuf_tb/Vr2c_rowbuf_tb" +collide > "$log" 2>&1
  if [ $? -ne 0 ] && grep -q 'read_write_apart' "$log"; then
    echo "r2c_rowbuf_tb +collide: PASS (assertion fired)"
  else
    echo "r2c_rowbuf_tb +collide: FAIL, the assertion did not fire, see $log"
    status=1
  fi
fi

# ----------------------------------------------------------------------------
# Walker and walk control
# ----------------------------------------------------------------------------
verilate walker_tb walker.f && run_seeds walker_tb '^walker_tb PASSED'
verilate walk_ctrl_tb walk_ctrl.f && run_seeds walk_ctrl_tb '^walk_ctrl_tb PASSED'

# ----------------------------------------------------------------------------
# Column build, buffer and drain
# ----------------------------------------------------------------------------
if verilator --binary --timing --assert -j "$jobs" -Wno-fatal --top-module r2c_col_tb \
     -f tests/unit/r2c_col_tb.f -f tests/unit/r2c_col_wrappers.f --Mdir "$build/obj_r2c_col_tb" \
     -o Vr2c_col_tb > "$build/r2c_col_tb_build.log" 2>&1; then
  run_seeds r2c_col_tb '^r2c_col_tb: [0-9]* passed, 0 failed'
else
  echo "r2c_col_tb: build failed, see $build/r2c_col_tb_build.log"
  status=1
fi

exit $status

#!/usr/bin/env bash
# =============================================================================
# r2c_ingest_mutants.sh : mutation run of the ingest unit testbench
# =============================================================================
# Usage: tests/unit/r2c_ingest_mutants.sh BUILD_DIR
# Each mutant is one sed edit of a copy of rtl/r2c_ingest.sv. A mutant is
# killed when a functional test of the testbench fails; the workload rate
# tests are left out of the verdict because they miss on the unmutated design.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?build folder}
mkdir -p "$build"

mutants=(
  "flip_ignored|s/assign bank_ok    = fill_ready\[w\] \&\& .*/assign bank_ok    = fill_ready[w];/"
  "null_length|s/16'd1};/16'd2};/"
  "tuser_ignored|s/(size_hit \|\| main_q.user)/(size_hit)/"
  "fit_strict|s/fits_lane\[w\] = size_q <= free_q\[w\]/fits_lane[w] = size_q < free_q[w]/"
  "no_take_back|s/free_q\[lane\] <= row_free_q - 9'd1;/free_q[lane] <= free_q[lane];/"
  "enable_cuts_row|s/(cfg_enable \|\| port_row_q)/(cfg_enable)/"
  "rewrite_base|s/addr_q <= fix \\? base_q : pointer_q;/addr_q <= pointer_q;/"
  "spend_after_close|s/spend_q <= take \&\& first \&\& !close_fire;/spend_q <= take \&\& first;/"
  "late_close|s/assign fire     = group_done \|\| .*/assign fire     = group_done;/"
)

survived=0
for entry in "${mutants[@]}"; do
  name=${entry%%|*}
  edit=${entry#*|}
  dir="$build/$name"
  mkdir -p "$dir"
  sed -E "$edit" "$root/rtl/r2c_ingest.sv" > "$dir/r2c_ingest.sv"
  if cmp -s "$dir/r2c_ingest.sv" "$root/rtl/r2c_ingest.sv"; then
    echo "MUTANT $name not applied"
    survived=$((survived + 1))
    continue
  fi
  verilator --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY -j 4 \
    --top-module r2c_ingest_tb -Mdir "$dir/obj" \
    "$root/rtl/r2c_pkg.sv" "$dir/r2c_ingest.sv" "$root/tests/unit/r2c_ingest_tb.sv" \
    > "$dir/build.log" 2>&1 || { echo "MUTANT $name does not build"; survived=$((survived + 1)); continue; }
  "$dir/obj/Vr2c_ingest_tb" +verilator+seed+1 > "$dir/run.log" 2>&1
  # the testbench's own closing $fatal is not a kill, an assertion in the design is
  verdict=$(grep -E "^FAIL|Assertion failed in r2c_ingest_tb.u_ingest|timed out" "$dir/run.log" \
            | grep -v "workload_handover_[1-6]" | head -1)
  if [ -n "$verdict" ]; then
    echo "MUTANT $name killed: $verdict"
  else
    echo "MUTANT $name survived"
    survived=$((survived + 1))
  fi
done
echo "${#mutants[@]} mutants, $survived survived"
[ "$survived" -eq 0 ]

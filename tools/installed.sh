#!/usr/bin/env bash
# ============================================================================
# installed.sh : fails when a program of the flow is missing
# ============================================================================
status=0
for program in gatesyn laypnr eqcheck signoff verilator openroad klayout python3 tclsh yosys sby; do
  if ! command -v "$program" > /dev/null; then
    echo "$program is not installed"
    status=1
  fi
done
exit $status

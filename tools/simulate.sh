#!/usr/bin/env bash
# ============================================================================
# simulate.sh : four-state simulation of a testbench in Poppy
# ============================================================================
# tools/simulate.sh rtl|netlist FILELIST TOP LOG [+PLUSARG ...]
# A netlist runs with the cells' specify blocks off. Exit 0 only when the
# run ends without $error, $fatal or a failed assertion.
set -euo pipefail

mode=$1
file_list=$2
top=$3
log=$4
shift 4

options=(--top "$top" --seed 1 --threads "${R2C_SIM_THREADS:-4}")
case $mode in
  rtl) ;;
  netlist) options+=(-nospecify) ;;
  *) echo "simulate.sh: unknown mode $mode (rtl or netlist)"; exit 2 ;;
esac

poppy sim -f "$file_list" "${options[@]}" "$@" > "$log" 2>&1

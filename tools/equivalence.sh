#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck of a layout netlist against the RTL
# ============================================================================
# tools/equivalence.sh ODB STAGES LIBLIST OUT
# ODB is a laypnr database, STAGES the folder of gatesyn's inner stages of the
# synthesis that made it, LIBLIST the slow libraries one a line, and OUT a
# folder under build/. Exit 0 only when eqcheck proves the two equal.
# R2C_DESIGN names the design description whose RTL is the reference
# (design.json by default).
set -euo pipefail

odb=$1
stages=$2
lib_list=$3
out=$4

root=$(pwd -P)
design=${R2C_DESIGN:-design.json}
threads=${R2C_THREADS:-8}
cpus=${R2C_CPUS:-0-7}

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$out"
mkdir -p "$out/in"
out=$(cd "$out" && pwd -P)
stages=$(cd "$stages" && pwd -P)

# Reference: the RTL without the scan outputs
mapfile -t libraries < <(grep -v '^\s*$' "$lib_list")
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$library")
done
gatesyn ref --top r2c "${lib_flags[@]}" --remove-port scan_out \
  -o "$out/in/ref.v" --findings "$out/findings.txt" "${sources[@]}" > "$out/ref.log" 2>&1

# Candidate: the layout's netlist, less taps and the scan outputs
cat > "$out/netlist.tcl" <<EOF
read_db $odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist_full.v
exit
EOF
taskset -c "$cpus" laypnr -exit -no_init "$out/netlist.tcl" > "$out/netlist.log" 2>&1
python3 "$root/scripts/drop_ports.py" "$out/netlist_full.v" "$out/in/net.v" scan_out

# Job: both clocks, scan held off, registers free to move (settled)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: r2c"
  echo "verilog_design2_top: r2c"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: settled"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [core_clk, hclk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['$stages']"
  echo "budget_wall_s: ${R2C_EQUIVALENCE_SECONDS:-1500}"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$out/job.yaml"

cd "$out"
status=0
taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m 1 "Verdict" run.log || tail -3 run.log
exit $status

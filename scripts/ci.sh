#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks of every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
times=$log/times.txt
mkdir -p "$log"
rm -f "$log"/*.log
printf '%-20s %-6s %8s  %s\n' step result seconds cores > "$times"
begin=$SECONDS

#------------------------------------------------------------------------------
# Steps
#------------------------------------------------------------------------------
# A step runs under taskset on its cores and appends its result and wall
# time to times.txt. A missing program fails the step like any other error.
step() {
  local name=$1 cores=$2
  shift 2
  local start=$SECONDS result=PASS
  echo "== $name on cores $cores: $*"
  taskset -c "$cores" "$@" > "$log/$name.log" 2>&1 || result=FAIL
  record "$name" "$result" $((SECONDS - start)) "$cores"
}

record() {
  printf '%-20s %-6s %8s  %s\n' "$@" >> "$times"
  echo "$2 $1 ($3 s on cores $4)"
}

not_run() {
  echo "not run: $2" > "$log/$1.log"
  record "$1" FAIL 0 -
}

#------------------------------------------------------------------------------
# Core sets
#------------------------------------------------------------------------------
# Each lane takes its own cores from those this run may use. With fewer
# than four cores the sets wrap round and share.
read -ra usable < <(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))')
count=$(nproc)
((count <= ${#usable[@]})) || count=${#usable[@]}

take() {
  local size=$1 index list=()
  for ((index = 0; index < size; index++)); do
    list+=("${usable[(next + index) % count]}")
  done
  next=$((next + size))
  local IFS=,
  cores=${list[*]}
}

# Cores of the bench, the compact flow, the grade's bench and the proofs.
# The bench has the most to do (three simulator builds of about seven
# minutes each, then the mutants). With five cores or fewer the proofs
# follow the grade's bench on its core. make unit-skew follows the proofs
# on their cores.
case $count in
  1 | 2 | 3 | 4) sizes=(2 1 1 0) ;;
  5)             sizes=(3 1 1 0) ;;
  6)             sizes=(3 1 1 1) ;;
  7)             sizes=(3 2 1 1) ;;
  8)             sizes=(4 2 1 1) ;;
  *)             sizes=($((count - 5)) 2 1 2) ;;
esac

next=0
take "$count"; all=$cores
next=0
take "${sizes[0]}"; bench_cores=$cores
take "${sizes[1]}"; compact_cores=$cores
take "${sizes[2]}"; grade_cores=$cores
proofs_cores=$grade_cores proofs_size=${sizes[2]}
((sizes[3] == 0)) || { take "${sizes[3]}"; proofs_cores=$cores proofs_size=${sizes[3]}; }

#------------------------------------------------------------------------------
# Programs, model and the grade's copy
#------------------------------------------------------------------------------
step installed    "$all" bash tools/installed.sh
step model        "$all" make --no-print-directory model-test cases-built CPUS="$all" THREADS="$count"
step grade-source "$all" make --no-print-directory grade-source CPUS="$all" THREADS="$count"
grade_source=$(awk '$1 == "grade-source" {print $2}' "$times")

#------------------------------------------------------------------------------
# Lanes, side by side
#------------------------------------------------------------------------------
# Release 1.5's flow to placement with the floorplan check (make ci-flow),
# its early sign-off (make early) and the equivalence of its placed netlist
# (make equivalence) are not run here. The compact lane runs the same steps
# on the same netlist in the derivative's outline.

# The simulator's build of a bench reserves four of sign-off's cores but
# runs on one, so the bench is given at least twelve and builds its bench,
# coverage and mutant models at once.
bench_lane() {
  step bench "$bench_cores" signoff run signoff/r2c.toml --only lock,design,bench,coverage,mutants \
    -j $((sizes[0] > 12 ? sizes[0] : 12)) --out build/signoff/ci_bench
}

grade_lane() {
  if [ "$grade_source" != PASS ]; then
    not_run grade-bench "grade-source failed"
    return
  fi
  step grade-bench "$grade_cores" signoff run signoff/r2c_1g.toml --only lock,design,bench \
    -j "${sizes[2]}" --out build/signoff/ci_1g
}

# The compact flow synthesizes rtl/ first. The placed database is still
# checked when the floorplan check after placement fails.
compact_lane() {
  local placed=build/compact/flow/results/asap7/r2c/base/3_place.odb
  local settings=(CPUS="$compact_cores" THREADS="${sizes[1]}")
  touch "$log/compact-flow.start"
  step compact-flow "$compact_cores" make --no-print-directory compact-ci-flow "${settings[@]}"
  if [ ! "$placed" -nt "$log/compact-flow.start" ]; then
    not_run compact-equivalence "compact-flow wrote no placed database"
    not_run compact-early "compact-flow wrote no placed database"
    return
  fi
  step compact-equivalence "$compact_cores" make --no-print-directory compact-equivalence "${settings[@]}"
  step compact-early "$compact_cores" make --no-print-directory compact-early "${settings[@]}"
}

proofs_lane() {
  step proofs "$proofs_cores" make --no-print-directory proofs CPUS="$proofs_cores" THREADS="$proofs_size"
}

unit_skew_lane() {
  step unit-skew "$proofs_cores" make --no-print-directory unit-skew CPUS="$proofs_cores"
}

bench_lane &
compact_lane &
if ((sizes[3] == 0)); then
  { grade_lane; proofs_lane; unit_skew_lane; } &
else
  grade_lane &
  { proofs_lane; unit_skew_lane; } &
fi
wait

#------------------------------------------------------------------------------
# Times and verdict
#------------------------------------------------------------------------------
for name in bench compact-flow compact-equivalence compact-early grade-bench proofs unit-skew; do
  grep -q "^$name " "$times" || not_run $name "its lane ended without a result"
done
printf '%-20s %-6s %8s  %s\n' total - $((SECONDS - begin)) "$all" >> "$times"

for name in $(awk 'NR > 1 && $2 == "FAIL" {print $1}' "$times"); do
  echo "== $name, last lines of $log/$name.log"
  tail -n 40 "$log/$name.log"
done
cat "$times"
passed=$(awk 'NR > 1 && $2 == "PASS"' "$times" | wc -l)
failed=$(awk 'NR > 1 && $2 == "FAIL"' "$times" | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

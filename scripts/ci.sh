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

# Cores of the copy's bench, the compact flow, the grade's bench and the
# proofs. The copy's bench has the most to do (three simulator builds of
# about seven minutes each, then the mutants). With five cores or fewer the
# proofs follow the grade's bench on its core.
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
take "${sizes[0]}"; eco_cores=$cores
take "${sizes[1]}"; compact_cores=$cores
take "${sizes[2]}"; grade_cores=$cores
proofs_cores=$grade_cores proofs_size=${sizes[2]}
((sizes[3] == 0)) || { take "${sizes[3]}"; proofs_cores=$cores proofs_size=${sizes[3]}; }

#------------------------------------------------------------------------------
# Programs, model and the two copies
#------------------------------------------------------------------------------
step installed    "$all" bash tools/installed.sh
step model        "$all" make --no-print-directory model-test cases-built CPUS="$all" THREADS="$count"
step eco-source   "$all" make --no-print-directory eco-source CPUS="$all" THREADS="$count"
step grade-source "$all" make --no-print-directory grade-source CPUS="$all" THREADS="$count"
eco_source=$(awk '$1 == "eco-source" {print $2}' "$times")
grade_source=$(awk '$1 == "grade-source" {print $2}' "$times")

#------------------------------------------------------------------------------
# Lanes, side by side
#------------------------------------------------------------------------------
# Release 1.2's own checks are not run here. Its bench, coverage and mutants
# are in make signoff-1.2, its flow to placement with the floorplan check in
# make ci-flow, its early sign-off in make early and the equivalence of its
# placed netlist in make equivalence.

# The simulator's build of a bench reserves four of sign-off's cores but
# runs on one, so the copy's run is given at least twelve and builds its
# bench, coverage and mutant models at once.
eco_lane() {
  if [ "$eco_source" != PASS ]; then
    not_run eco-bench "eco-source failed"
    return
  fi
  step eco-bench "$eco_cores" signoff run signoff/r2c_eco.toml --only lock,design,bench,coverage,mutants \
    -j $((sizes[0] > 12 ? sizes[0] : 12)) --out build/signoff/ci_eco
}

grade_lane() {
  if [ "$grade_source" != PASS ]; then
    not_run grade-bench "grade-source failed"
    return
  fi
  step grade-bench "$grade_cores" signoff run signoff/r2c_1g.toml --only lock,design,bench \
    -j "${sizes[2]}" --out build/signoff/ci_1g
}

# eco-source empties build/eco/src while the copy's bench reads it, so the
# flow takes it as made (-o). The placed database is still checked when the
# floorplan check after placement fails.
compact_lane() {
  local placed=build/compact/flow/results/asap7/r2c/base/3_place.odb
  local settings=(CPUS="$compact_cores" THREADS="${sizes[1]}")
  if [ "$eco_source" != PASS ]; then
    for name in compact-flow compact-equivalence compact-early; do
      not_run $name "eco-source failed"
    done
    return
  fi
  touch "$log/compact-flow.start"
  step compact-flow "$compact_cores" make --no-print-directory -o eco-source compact-ci-flow "${settings[@]}"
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

eco_lane &
compact_lane &
if ((sizes[3] == 0)); then
  { grade_lane; proofs_lane; } &
else
  grade_lane &
  proofs_lane &
fi
wait

#------------------------------------------------------------------------------
# Times and verdict
#------------------------------------------------------------------------------
for name in eco-bench compact-flow compact-equivalence compact-early grade-bench proofs; do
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

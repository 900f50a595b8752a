#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks of every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "$log/$name.log"
  fi
}

# Programs that the machine must hold
step installed  bash tools/installed.sh
step model      make model-test cases-built
step signoff    signoff run signoff/r2c.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
step eco-source make eco-source
step eco-bench  signoff run signoff/r2c_eco.toml --only lock,design,bench --out build/signoff/ci_eco
step grade-source make grade-source
step grade-bench signoff run signoff/r2c_1g.toml --only lock,design,bench --out build/signoff/ci_1g
step flow       make ci-flow
step equivalence make equivalence
step proofs     make proofs
step early      make early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

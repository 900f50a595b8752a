#!/usr/bin/env bash
# ============================================================================
# run.sh : mutant proofs and their failing controls
# ============================================================================
#
# tests/proofs/run.sh [OUTPUT_FOLDER]
# Every proof must end in PASS and every control in FAIL.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${1:-$root/build/proofs}" && cd "${1:-$root/build/proofs}" && pwd)
mkdir -p "$out/src"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The copies of the RTL have its own assertions blanked out, as the mutant
# check reads it: the formal frontend takes none of the concurrent ones, and
# with free unit inputs the others need not hold. Line numbers are kept, and
# no other text changes.
python3 - "$root" "$out/src" <<'PY'
import pathlib, re, sys
root, dest = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
start = re.compile(r'(\b\w+\s*:\s*)?\bassert\b')

def blank(text):
    result, position = [], 0
    for match in start.finditer(text):
        if match.start() < position:
            continue
        depth, end = 0, match.end()
        while not (text[end] == ';' and depth == 0):
            depth += {'(': 1, ')': -1}.get(text[end], 0)
            end += 1
        result.append(text[position:match.start()])
        result.append(re.sub(r'[^\n]', ' ', text[match.start():end + 1]))
        position = end + 1
    return ''.join(result) + text[position:]

for name in ["r2c_pkg", "r2c_clock_gate", "r2c_colbuild", "r2c_sync", "r2c_metal_bit", "r2c_ahb",
             "r2c_walk_ctrl", "r2c_schema", "r2c_sram_64x28"]:
    text = (root / "rtl" / f"{name}.sv").read_text()
    (dest / f"{name}.sv").write_text(blank(text))
for path in (root / "tests/proofs").glob("*.sv"):
    (dest / path.name).write_text(path.read_text())

# Mutant 18 of the sign-off draw: '!cfg_changed' stuck at 1 in desc_read.
# Its units take the suffix _mutant, so that both versions can be read together.
line = "             && !cfg_changed\n"
walk = (dest / "r2c_walk_ctrl.sv").read_text()
assert walk.count(line) == 1
walk = walk.replace(line, "             && 1'b1\n")
units = ["r2c_walk_ctrl", "r2c_schema", "r2c_sram_64x28", "fakeram7_64x28", "r2c_desc_path"]
gate = walk + (dest / "r2c_schema.sv").read_text() + (dest / "r2c_sram_64x28.sv").read_text() \
     + (dest / "sram_model.sv").read_text() + (dest / "desc_path.sv").read_text()
for unit in units:
    gate = re.sub(rf'\b{unit}\b', f'{unit}_mutant', gate)
(dest / "desc_path_mutant.sv").write_text(gate)
PY

# ----------------------------------------------------------------------------
# Proofs and controls
# ----------------------------------------------------------------------------
# job, task, expected result, assertion that a control must fail on
checks="colbuild_slots proof         PASS -
colbuild_slots control_close FAIL slot0_never_closes
colbuild_slots control_valid FAIL slot_valid_kept
ahb_changed    proof         PASS -
ahb_changed    control       FAIL changed_never
desc_read      proof         PASS -
desc_read      control       FAIL schema_registers"

# The tasks run side by side, one solver each.
while read -r job task expected assertion; do
  log=$out/$job.$task.log
  (cd "$out" && sby -f -d "$job.$task" "$root/tests/proofs/$job.sby" "$task" > "$log" 2>&1 < /dev/null || true) &
done <<< "$checks"
wait

status=0
while read -r job task expected assertion; do
  log=$out/$job.$task.log
  result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$log" | tail -n 1)
  verdict=ok
  [ "$result" = "$expected" ] || verdict=WRONG
  if [ "$assertion" != - ] && ! grep -q "failed assertion .*[.]$assertion " "$log"; then
    verdict=WRONG
  fi
  [ "$verdict" = ok ] || status=1
  printf '%-15s %-14s %-6s expected %-5s %s\n' "$job" "$task" "${result:-none}" "$expected" "$verdict"
done <<< "$checks"
exit $status

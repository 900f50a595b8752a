#!/bin/bash
# ============================================================================
# r2c_col_mutants.sh : checks that the column bench fails on seeded faults
# ============================================================================
# Usage: tests/unit/r2c_col_mutants.sh [NAME ...], from anywhere.
# Each mutant is one substitution in a copy of a unit. The bench must fail
# on it within two seeds; a mutant that survives is listed and the script
# exits non-zero.

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/rtl_col/mutants
mkdir -p "$work"

# name | file | perl substitution
mutants=$(cat <<'LIST'
no_cross_row|r2c_colbuild.sv|s/assign take_c   = take_a && a_end/assign take_c   = 1'b0 \&\& a_end/
same_stream_open|r2c_colbuild.sv|s/value_opens1 = value_words0 == 5'\(FULL\);/value_opens1 = 1'b0;/
error_carried|r2c_colbuild.sv|s/next.error   = \(opens \? 1'b0 : state.error\) \| error;/next.error   = state.error | error;/
partial_not_counted|r2c_colbuild.sv|s/close_count\[i\]       = value_selected\[i\].words \+ \{4'd0, value_selected\[i\].fill != 3'd0\};/close_count[i]       = value_selected[i].words;/
last_not_set|r2c_colbuild.sv|s/close_user\[2\+i\]         = \{validity_selected\[i\].error, 1'b1,/close_user[2+i]         = {validity_selected[i].error, 1'b0,/
total_kept|r2c_colbuild.sv|s/total\[k\] <= slot\[i\].close \? 32'd0 : total_entry\[i\];/total[k] <= total_entry[i];/
validity_word_end|r2c_colbuild.sv|s/next.words   = \(opens \? 5'd0 : state.words\) \+ \{4'd0, &state.fill\};/next.words   = (opens ? 5'd0 : state.words) + {4'd0, state.fill[5]};/
width_mask|r2c_colbuild.sv|s/2'd2:    return \{48'd0, \{16\{1'b1\}\}\};/2'd2:    return {32'd0, {32{1'b1}}};/
no_conflict|r2c_colbuf.sv|s/if \(entry_valid\[bank\]\[entry\] && address_register\[entry\] == read_address\) begin/if (1'b0) begin/
never_urgent|r2c_colbuf.sv|s/assign urgent\[bank\]   = queued\[bank\] >= \(POINTER\+1\)'\(URGENT\);/assign urgent[bank]   = 1'b0;/
single_ignored|r2c_colbuf.sv|s/validity_ready\[1\] <= \|validity_free && !\(validity_refill_low && validity_single\);/validity_ready[1] <= |validity_free;/
no_return|r2c_colbuf.sv|s/\? 64'd1 << free_block\[5:0\] : 64'd0;/? 64'd0 : 64'd0;/
header_early|r2c_colbuf.sv|s/staged_push <= close_push;/staged_push <= close_push \& 4'b0000;/
no_drop|r2c_drain.sv|s/drop       <= live && land_kind != LAND_WORD && !output_free;/drop       <= 1'b0;/
keep_full|r2c_drain.sv|s/beat_keep\[lane\] = beat_words > 5'\(lane\);/beat_keep[lane] = 1'b1;/
word_final|r2c_drain.sv|s/assign word_final = word == 2'd3 \|\| /assign word_final = /
stuck_issue|r2c_drain.sv|s/assign want_line = pending && !block_validity && !\(col_tvalid && !ready_seen\);/assign want_line = pending \&\& !block_validity;/
LIST
)

selected=" ${*:-} "
survivors=0
killed=0

while IFS='|' read -r name file substitution; do
  [ -z "$name" ] && continue
  if [ "$selected" != "  " ] && [[ "$selected" != *" $name "* ]]; then
    continue
  fi
  dir="$work/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/r2c_pkg.sv rtl/r2c_colbuild.sv rtl/r2c_colbuf.sv rtl/r2c_drain.sv "$dir/rtl/"
  perl -0pi -e "$substitution" "$dir/rtl/$file"
  if cmp -s "rtl/$file" "$dir/rtl/$file"; then
    echo "MUTANT $name: substitution did not apply"
    survivors=$((survivors + 1))
    continue
  fi
  sed "s|^rtl/|$dir/rtl/|" tests/unit/r2c_col_tb.f > "$dir/files.f"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal --top-module r2c_col_tb \
       -f "$dir/files.f" -f tests/unit/r2c_col_wrappers.f --Mdir "$dir/obj" -o col_tb \
       > "$dir/build.log" 2>&1; then
    echo "MUTANT $name: killed at build"
    killed=$((killed + 1))
    continue
  fi
  result=survived
  for seed in 1 2; do
    if ! timeout 300 "$dir/obj/col_tb" +seed=$seed > "$dir/seed$seed.log" 2>&1; then
      result="killed by seed $seed ($(grep -m1 -E '^(FAIL|ERROR|%Error|\[)' "$dir/seed$seed.log" | cut -c1-90))"
      break
    fi
  done
  echo "MUTANT $name: $result"
  if [ "$result" = survived ]; then
    survivors=$((survivors + 1))
  else
    killed=$((killed + 1))
  fi
done <<< "$mutants"

echo "r2c_col_mutants: $killed passed, $survivors failed"
[ "$survivors" -eq 0 ]

#==============================================================================
# check_spares_compact_bad.tcl : derivative's spare clusters breaking the plan
#==============================================================================
# Sourced by scripts/check_spares.tcl through R2C_CASE, on the compact
# derivative's final database with its spare plan; the check must then fail
# on both edits.

set block [ord::get_db_block]

# one NAND2 of cluster c0r3 removed
foreach inst [$block getInsts] {
  if {[string match spare_c0r3_nand2x1_r_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    break
  }
}

# The walker strip cluster c1r2 is moved 40 um east, into the column
# builder strip beside c2r2. The 60 um of release 1.2's case would put it
# on value bank 1 in this outline.
foreach inst [$block getInsts] {
  if {[string match spare_c1r2_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 40000}] $y
    $inst setPlacementStatus FIRM
  }
}

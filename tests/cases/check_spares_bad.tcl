#==============================================================================
# check_spares_bad.tcl : spare clusters that break the plan
#==============================================================================
# Sourced by scripts/check_spares.tcl through R2C_CASE, on a good final
# database; the check must then fail on both edits.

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

# the walker strip cluster c1r2 moved 60 um east, into the column builder,
# which leaves the middle of the walker strip out of reach
foreach inst [$block getInsts] {
  if {[string match spare_c1r2_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 60000}] $y
    $inst setPlacementStatus FIRM
  }
}

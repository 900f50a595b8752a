#==============================================================================
# check_revision_bad.tcl : metal revision bit 0 flipped by wiring
#==============================================================================
# Sourced by scripts/check_spares.tcl through R2C_CASE, on a good final
# database. The pair stays whole, so the check itself passes, and the
# revision that it reads must no longer be the RTL's.

set block [ord::get_db_block]
proc bit_cell {bit cell} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "u_ahb.g_metal_revision\[$bit\].u_bit.$cell"} {
      $inst setDoNotTouch 0
      return $inst
    }
  }
  error "no $cell in bit $bit"
}

# The buffer's input moves from the tie-low to the tie-high.
set keep [bit_cell 0 u_keep]
set high_pin [[bit_cell 0 u_tie_high] findITerm H]
set high_net [$high_pin getNet]
if {$high_net eq "NULL"} {
  set high_net [odb::dbNet_create $block metal_flip_0]
  $high_pin connect $high_net
}
[$keep findITerm A] disconnect
[$keep findITerm A] connect $high_net

#==============================================================================
# check_pairs_bad.tcl : metal revision pairs broken and one flipped
#==============================================================================
# Sourced by scripts/check_spares.tcl through R2C_CASE, on a good final
# database. Bits 3 and 5 must fail; bit 6, flipped to 1 by wiring alone as a
# metal-only change would do it, must pass.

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

# bit 3 loses its open tie-high
odb::dbInst_destroy [bit_cell 3 u_tie_high]

# bit 5's tie-high moved 2 um away from its buffer
set high [bit_cell 5 u_tie_high]
lassign [$high getLocation] x y
$high setPlacementStatus PLACED
$high setLocation [expr {$x + 2000}] $y
$high setPlacementStatus FIRM

# bit 6 flipped: the buffer's input moves from the tie-low to the tie-high
set keep [bit_cell 6 u_keep]
set low_net [[[bit_cell 6 u_tie_low] findITerm L] getNet]
set high_pin [[bit_cell 6 u_tie_high] findITerm H]
set high_net [$high_pin getNet]
if {$high_net eq "NULL"} {
  set high_net [odb::dbNet_create $block metal_flip_6]
  $high_pin connect $high_net
}
[$keep findITerm A] disconnect
[$keep findITerm A] connect $high_net

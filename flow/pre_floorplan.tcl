#==============================================================================
# pre_floorplan.tcl : outline figures, metal revision pairs kept
#==============================================================================
source $::env(R2C_ROOT)/flow/floorplan_outline.tcl

# The flow's tie repair would replace each loaded tie by a new one at its
# load and delete the open tie-high of every metal revision bit, and repair
# would take out the kept buffer. Dont-touch holds all three cells of each
# bit as the netlist has them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_ahb\.g_metal_revision\\?\[\d+\\?\]\.u_bit\.u_(tie_high|tie_low|keep)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "pre_floorplan: $kept metal revision cells kept"

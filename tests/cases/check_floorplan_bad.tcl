#==============================================================================
# check_floorplan_bad.tcl : a floorplan that breaks the plan
#==============================================================================
# Sourced by scripts/check_floorplan.tcl through R2C_CASE, on a good placed
# database; the check must then fail on each of the four edits.

# row bank 0 turned to face the west edge instead of its walker
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {u_rowbuf.*g_bank\\?\[0\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# a row input moved to the east edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name row_tvalid -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 100.0] -force_to_die_boundary

# signals allowed up to M9
dict set settings MAX_ROUTING_LAYER M9

# a die 6 um wider than the frozen outline, in the database and the settings
set wider [odb::new_Rect 0 0 [expr {[$die xMax] + 6000}] [$die yMax]]
[ord::get_db_block] setDieArea $wider
dict set settings DIE_AREA "0 0 199.968 289.440"

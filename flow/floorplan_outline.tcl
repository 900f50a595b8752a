#==============================================================================
# floorplan_outline.tcl : starting utilization of the frozen outline
#==============================================================================
set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set site       NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr {double([$site getHeight]) / $units}]

#------------------------------------------------------------------------------
# Areas from the netlist
#------------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, and each port with
# the buffer that placement puts on it, as these come before the first
# placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L)$} [$master getName] -> edge drive flavour]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set cell_area [expr {$cell_area + [llength [$block getBTerms]] * double([$port_buffer getWidth]) * [$port_buffer getHeight] / ($units * $units)}]

#------------------------------------------------------------------------------
# Utilization on the frozen core
#------------------------------------------------------------------------------
# Taps: one at each end of every row and one each 25 um between
# (tapcell -distance 25).
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set tap_master  [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area    [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($units * $units)}]
set taps        [expr {int($core_height / $row_height) * (2 + int($core_width / 25.0))}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]

puts [format "r2c outline: cells %.1f um2, macros %.1f um2, taps about %d (%.1f um2)" $cell_area $macro_area $taps [expr {$taps * $tap_area}]]
puts [format "r2c outline: core %.3f x %.3f um, die %s um, starting utilization %.1f%% (target %.0f%%)" \
  $core_width $core_height [join [lrange $::env(DIE_AREA) 2 3] " x "] $utilization [expr {100.0 * $::env(R2C_UTILIZATION)}]]

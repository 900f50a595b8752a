#==============================================================================
# floorplan_outline.tcl : die and core from the starting utilization
#==============================================================================
# The core holds standard cells, taps and macros at R2C_UTILIZATION, with
# height over width R2C_ASPECT (long sides west and east).

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set units      [$block getDbUnitsPerMicron]
set site       NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $units}]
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

# Taps: one at each end of every row and one each 25 um between (tapcell
# -distance 25), estimated on the outline of the previous pass.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($units * $units)}]

set core_area [expr {($cell_area + $macro_area) / $::env(R2C_UTILIZATION)}]
for {set pass 0} {$pass < 4} {incr pass} {
  set width  [expr {sqrt($core_area / $::env(R2C_ASPECT))}]
  set height [expr {$width * $::env(R2C_ASPECT)}]
  set rows   [expr {int($height / $row_height)}]
  set taps   [expr {$rows * (2 + int($width / 25.0))}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $::env(R2C_UTILIZATION)}]
}

#------------------------------------------------------------------------------
# Snap to the placement grid
#------------------------------------------------------------------------------
# Width on a multiple of 0.432 um (sites and M5 tracks), height on a multiple
# of 2.16 um (rows and the macros' M4 pin pitch), so macros placed on that grid
# stay on track.
set x_step 0.432
set y_step 2.16
set core_width  [expr {round($width  / $x_step) * $x_step}]
set core_height [expr {round($height / $y_step) * $y_step}]
set margin      $::env(R2C_CORE_MARGIN)
set die_width   [expr {$core_width  + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "r2c outline: cells %.1f um2, macros %.1f um2, taps about %d (%.1f um2)" $cell_area $macro_area $taps [expr {$taps * $tap_area}]]
puts [format "r2c outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]

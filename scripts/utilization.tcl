#==============================================================================
# utilization.tcl : cell, tap and macro area over the core
#==============================================================================
# R2C_ODB=DB, run by make utilization (in the place-and-route tool)
# Fillers and decaps are left out, as at the first placement.
read_db $::env(R2C_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set areas {cells 0.0 taps 0.0 macros 0.0}
set count 0
set hold_buffers 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  # the repair names its hold buffers hold<N>
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_buffers
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    incr count
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
set used [tcl::mathop::+ {*}[dict values $areas]]
puts [format "utilization: %.1f%% of a %.0f um2 core; %d cells %.0f um2 (%d hold buffers, %d spares %.1f um2), taps %.0f um2, macros %.0f um2 (%s)" \
  [expr {100.0 * $used / $core_area}] $core_area $count [dict get $areas cells] $hold_buffers $spares $spare_area \
  [dict get $areas taps] [dict get $areas macros] [file tail $::env(R2C_ODB)]]

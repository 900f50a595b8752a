#==============================================================================
# check_placed.tcl : constraints, macros and supplies after global placement
#==============================================================================
# Stops the flow on an unconstrained endpoint, a constraint query that
# matches nothing, an illegal macro or an unconnected supply pin.

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set faults {}

#------------------------------------------------------------------------------
# Constraints: every query of the SDC matches something
#------------------------------------------------------------------------------
# The SDC is read again with each object query counted; the clocks and
# delays it makes are the same as the flow's.
set ::r2c_empty {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::r2c_original_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::r2c_original_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::r2c_empty "QUERY $args"
    }
    return $found
  }]
}
set sdc_error [catch {uplevel #0 [list source $::env(R2C_FLOW_SDC)]} message]
foreach query $queries {
  rename ::$query {}
  rename ::r2c_original_$query ::$query
}
if {$sdc_error} {
  lappend faults "constraints: $message"
}
foreach query $::r2c_empty {
  lappend faults "constraints: '$query' matches nothing"
}

#------------------------------------------------------------------------------
# Constraints: no unconstrained endpoint
#------------------------------------------------------------------------------
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }
foreach line [split $setup_text \n] {
  if {[regexp -nocase {warning|unconstrained|unclocked} $line]} {
    lappend faults "timing: [string trim $line]"
  }
}

#------------------------------------------------------------------------------
# Macros: placed, fixed, inside the core, on the grid, apart
#------------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name: outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name: off the manufacturing grid"
  }
  # pins on M4 tracks: 0.048 um from the die origin
  if {($y - [[$block getDieArea] yMin]) % round(0.048 * $units)} {
    lappend faults "macro $name: pins off the M4 tracks"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

#------------------------------------------------------------------------------
# Supplies: every supply pin on its net, and each net's grid whole
#------------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend faults "supply: $net_name grid: $message"
  }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
set report [file join $::env(REPORTS_DIR) check_placed.txt]
set channel [open $report w]
puts $channel "placed checks: [llength $faults] faults"
foreach fault $faults {
  puts $channel $fault
}
close $channel

if {[llength $faults]} {
  foreach fault [lrange $faults 0 30] {
    puts "check_placed: $fault"
  }
  error "check_placed: [llength $faults] faults, see $report"
}
puts "check_placed: no unconstrained endpoint, every constraint matches, [llength $macros] macros legal, supplies connected"

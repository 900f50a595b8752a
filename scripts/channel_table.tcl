#==============================================================================
# channel_table.tcl : cell area and vertical wire demand by channel
#==============================================================================
# R2C_ODB=DB [R2C_REPORT=FILE], run by make channel-table (in the
# place-and-route tool) on a placed or routed database.

read_db $::env(R2C_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]

#------------------------------------------------------------------------------
# Macro columns
#------------------------------------------------------------------------------
# Macros whose x ranges overlap stand in one column. A column's stack top
# is the highest macro edge below the schema SRAM, which stands apart at
# the north edge.
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}] \
    [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}] [[$inst getMaster] getName]]
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span x0 x1 y0 y1 master
  if {[llength $columns] && $x0 < [lindex $columns end 1]} {
    lassign [lindex $columns end] cx0 cx1 top
    if {$master ne "fakeram7_64x28"} {
      set top [expr {max($top, $y1)}]
    }
    lset columns end [list $cx0 [expr {max($cx1, $x1)}] $top]
  } else {
    lappend columns [list $x0 $x1 [expr {$master eq "fakeram7_64x28" ? $core_y0 : $y1}]]
  }
}

#------------------------------------------------------------------------------
# Regions: channels between the columns, and the space above each stack
#------------------------------------------------------------------------------
set names {west walker builder value east}
set regions {}
set left $core_x0
set index 0
foreach column $columns {
  lassign $column x0 x1 top
  lappend regions [list [lindex $names $index] $left $x0 $core_y0 $core_y1]
  lappend regions [list "above $index" $x0 $x1 $top $core_y1]
  set left $x1
  incr index
}
lappend regions [list [lindex $names $index] $left $core_x1 $core_y0 $core_y1]

proc r2c_region {regions x y} {
  foreach region $regions {
    lassign $region name x0 x1 y0 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

#------------------------------------------------------------------------------
# Cell area by region
#------------------------------------------------------------------------------
# Taps count, as in the utilization; fillers and decaps do not.
set area {}
foreach region $regions {
  dict set area [lindex $region 0] 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set name [r2c_region $regions [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  if {$name eq ""} continue
  dict set area $name [expr {[dict get $area $name] + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}

#------------------------------------------------------------------------------
# Vertical wire demand by channel
#------------------------------------------------------------------------------
# Each signal net is counted in every channel that holds one of its pins,
# at each of 16 horizontal cuts that its pins lie on both sides of. A pin
# on a macro edge belongs to the channel that the edge faces. The worst
# cut of a channel is its demand on the vertical layers.
set cuts 16
set demand {}
foreach region $regions {
  dict set demand [lindex $region 0] [lrepeat $cuts 0]
}
proc r2c_channel {regions x} {
  foreach region $regions {
    lassign $region name x0 x1
    if {[string match above* $name]} continue
    if {$x >= $x0 - 1.5 && $x < $x1 + 1.5} {
      return $name
    }
  }
  return ""
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  if {[llength $pins] < 2} continue
  set spread {}
  foreach pin $pins {
    lassign $pin x y
    set channel [r2c_channel $regions $x]
    if {$channel eq ""} continue
    if {![dict exists $spread $channel]} {
      dict set spread $channel [list $y $y]
    }
    lassign [dict get $spread $channel] low high
    dict set spread $channel [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  }
  set low_all 1e9
  set high_all -1e9
  foreach pin $pins {
    set low_all [expr {min($low_all, [lindex $pin 1])}]
    set high_all [expr {max($high_all, [lindex $pin 1])}]
  }
  dict for {channel range} $spread {
    set counts [dict get $demand $channel]
    for {set cut 0} {$cut < $cuts} {incr cut} {
      set y [expr {$core_y0 + ($cut + 0.5) * ($core_y1 - $core_y0) / $cuts}]
      if {$low_all < $y && $high_all > $y} {
        lset counts $cut [expr {[lindex $counts $cut] + 1}]
      }
    }
    dict set demand $channel $counts
  }
}

#------------------------------------------------------------------------------
# Table
#------------------------------------------------------------------------------
set lines {}
lappend lines [format "%-10s %8s %8s %8s %9s %8s %7s %7s" region x0 x1 width height area_um2 cells% cut_max]
foreach region $regions {
  lassign $region name x0 x1 y0 y1
  set space [expr {($x1 - $x0) * ($y1 - $y0)}]
  set cut_max [expr {[dict exists $demand $name] ? [tcl::mathfunc::max {*}[dict get $demand $name]] : "-"}]
  lappend lines [format "%-10s %8.3f %8.3f %8.3f %9.3f %8.1f %6.1f%% %7s" \
    $name $x0 $x1 [expr {$x1 - $x0}] [expr {$y1 - $y0}] [dict get $area $name] [expr {100.0 * [dict get $area $name] / max($space, 1e-9)}] $cut_max]
}
foreach line $lines {
  puts "channel_table: $line"
}
if {[info exists ::env(R2C_REPORT)]} {
  set output [open $::env(R2C_REPORT) w]
  puts $output [join $lines \n]
  close $output
}

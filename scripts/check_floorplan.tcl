#==============================================================================
# check_floorplan.tcl : floorplan and scan targets on a placed design
#==============================================================================
# R2C_ODB=3_3_place_gp.odb [R2C_CONFIG=flow/config.mk] [R2C_CASE=bad.tcl],
# run by make check-floorplan (in the place-and-route tool)
# Holds the first global placement and the flow's settings to the plan:
# utilization, halos, pin sides, macro pin edges, scan chains and routing
# layers. R2C_CASE names a script that edits the design first (a bad case).

source flow/scan_common.tcl

read_db $::env(R2C_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set config [expr {[info exists ::env(R2C_CONFIG)] ? $::env(R2C_CONFIG) : "flow/config.mk"}]

# Settings of the flow, as config.mk gives them
set settings {}
set channel [open $config r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

if {[info exists ::env(R2C_CASE)]} {
  source $::env(R2C_CASE)
}

set faults {}
proc um {value} { return [expr {double($value) / $::units}] }
set ::units $units

set core [$block getCoreArea]
set die  [$block getDieArea]

#------------------------------------------------------------------------------
# Outline frozen at RTL freeze
#------------------------------------------------------------------------------
# The outline is fixed with the RTL (specification, section 7), so any other
# die or core fails, in the database and in the flow's settings alike.
set frozen_die  {0.000 0.000 193.968 289.440}
set frozen_core {2.160 2.160 191.808 287.280}
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [um $value] }]
}
foreach {name box frozen setting} [list die $die $frozen_die DIE_AREA core $core $frozen_core CORE_AREA] {
  if {[box_um $box] ne $frozen} {
    lappend faults "$name [box_um $box], frozen outline $frozen"
  }
  set given [expr {[dict exists $settings $setting] ? [dict get $settings $setting] : "unset"}]
  if {[catch {lmap value $given { format %.3f $value }} formatted] || $formatted ne $frozen} {
    lappend faults "setting $setting is '$given', frozen outline $frozen"
  }
}

#------------------------------------------------------------------------------
# Utilization at first placement: cells, taps and macros over the core
#------------------------------------------------------------------------------
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set target [expr {100.0 * [dict get $settings R2C_UTILIZATION]}]
if {abs($utilization - $target) > 2.0} {
  lappend faults [format "utilization %.1f%%, target %.1f%%" $utilization $target]
}
set aspect [expr {[um [$core dy]] / [um [$core dx]]}]
if {$aspect < 1.4 || $aspect > 1.6} {
  lappend faults [format "core height over width %.2f, not about 1.5" $aspect]
}

#------------------------------------------------------------------------------
# Macros: halos kept free of rows, pin edge facing logic
#------------------------------------------------------------------------------
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $units)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $units)}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows [lmap row [$block getRows] { box_list [$row getBBox] }]
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo_x + 1}] [expr {$y0 - $halo_y + 1}] [expr {$x1 + $halo_x - 1}] [expr {$y1 + $halo_y - 1}]]
  foreach row $rows {
    if {[overlaps $row $keep_out]} {
      lappend faults "macro [$inst getName]: a row enters its halo"
      break
    }
  }
}

# Pin edge: the side of the macro that holds its signal pins.
proc pin_edge {inst} {
  set sides {west 0 east 0 south 0 north 0}
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gaps [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    set best [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict incr sides $best
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

# The strip in front of the pin edge, past the halo, must lie in the core,
# clear of other macros and over rows: that is where its logic sits.
set depth [expr {round(4.0 * $units)}]
foreach inst $macros {
  set edge [pin_edge $inst]
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  switch $edge {
    west  { set strip [list [expr {$x0 - $halo_x - $depth}] $y0 [expr {$x0 - $halo_x}] $y1] }
    east  { set strip [list [expr {$x1 + $halo_x}] $y0 [expr {$x1 + $halo_x + $depth}] $y1] }
    south { set strip [list $x0 [expr {$y0 - $halo_y - $depth}] $x1 [expr {$y0 - $halo_y}]] }
    north { set strip [list $x0 [expr {$y1 + $halo_y}] $x1 [expr {$y1 + $halo_y + $depth}]] }
  }
  lassign $strip sx0 sy0 sx1 sy1
  if {$sx0 < [$core xMin] || $sy0 < [$core yMin] || $sx1 > [$core xMax] || $sy1 > [$core yMax]} {
    lappend faults "macro [$inst getName]: pin edge ($edge) faces the core edge"
    continue
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [box_list [$other getBBox]] $strip]} {
      lappend faults "macro [$inst getName]: pin edge ($edge) faces [$other getName]"
    }
  }
  set covered 0
  foreach row $rows {
    if {[overlaps $row $strip]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend faults "macro [$inst getName]: no rows in front of its pin edge ($edge)"
  }

  # the cells on its signal pins lie, on average, on the pin edge's side;
  # the clock pin is left out, since before the tree it shares one net with
  # every flop
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "clk"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
      lassign [$cell getLocation] cx cy
      set sum_x [expr {$sum_x + $cx}]
      set sum_y [expr {$sum_y + $cy}]
      incr count
    }
  }
  if {$count} {
    set dx [expr {$sum_x / $count - ($x0 + $x1) / 2.0}]
    set dy [expr {$sum_y / $count - ($y0 + $y1) / 2.0}]
    set toward [dict get {west {-1 0} east {1 0} south {0 -1} north {0 1}} $edge]
    if {[lindex $toward 0] * $dx + [lindex $toward 1] * $dy <= 0} {
      lappend faults [format "macro %s: pin edge %s, but its logic lies at (%+.1f, %+.1f) um" [$inst getName] $edge [um $dx] [um $dy]]
    }
  }
}

#------------------------------------------------------------------------------
# Walkers beside their lanes: register centre within 60 um of banks w, w+4
# The distance is taken to the bank's outline, where its pins lie along the
# 42 um edge; W2's slack after routing is the measure that decides.
#------------------------------------------------------------------------------
set walker_points {}
set row_banks {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_walker\[(\d+)\]\.u_walker\.} $name -> walker] && [string match SDF* [[$inst getMaster] getName]]} {
    dict lappend walker_points $walker [$inst getLocation]
  }
  if {[[$inst getMaster] isBlock] && [regexp {u_rowbuf.*g_bank\[(\d+)\]} $name -> bank]} {
    dict set row_banks $bank [box_list [$inst getBBox]]
  }
}
if {[dict size $walker_points] != 4} {
  lappend faults "walkers: found [dict size $walker_points], planned 4"
}
set walker_distances {}
dict for {walker points} $walker_points {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  foreach bank [list $walker [expr {$walker + 4}]] {
    if {![dict exists $row_banks $bank]} continue
    lassign [dict get $row_banks $bank] x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    set distance [um [expr {hypot($dx, $dy)}]]
    lappend walker_distances [format "%d-%d %.0f" $walker $bank $distance]
    if {$distance > 60.0} {
      lappend faults [format "walker %d: %.1f um from row bank %d, planned 60" $walker $distance $bank]
    }
  }
}

#------------------------------------------------------------------------------
# Pin sides
#------------------------------------------------------------------------------
set sides {
  row_*       west
  core_clk    west
  core_rst_n  west
  col_*       east
  ahb_*       north
  hclk        north
  hresetn     north
  scan_*      south
  test_mode   south
}
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    lappend faults "pin $name: no side planned"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "pin $name: not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
  if {$side ne $expected} {
    lappend faults "pin $name: on the $side edge, planned $expected"
  }
  if {$name in {core_clk core_rst_n} && abs($y - $middle) > 0.1 * [$die dy]} {
    lappend faults "pin $name: [format %.1f [um [expr {abs($y - $middle)}]]] um from the middle of the west edge"
  }
  if {![regexp {^M[1-7]$} $layer]} {
    lappend faults "pin $name: on $layer, above M7"
  }
}

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
set stages [r2c_synchronizer_stages $block]

# The flop whose SI a net reaches through buffers, or the port (through the
# gate that holds scan_out at 0 in functional mode).
proc chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]} {
      lappend found {*}[chain_next [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend faults "chain $index: [llength $next] successors after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set next [lindex $next 0]
    if {$next eq "scan_out\[$index\]"} break
    if {[string match scan_out* $next]} {
      lappend faults "chain $index: ends on $next"
      break
    }
    dict set clocks [r2c_clock_root [$next findITerm CLK]] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$length > 100000} break
  }
  set expected [expr {$index < 7 ? "core_clk" : "hclk"}]
  if {[dict keys $clocks] ne [list $expected]} {
    lappend faults "chain $index: clocks [dict keys $clocks], planned $expected"
  }
  if {$last ne "" && [dict exists $stages [$last getName]] && [dict get $stages [$last getName]] == 1} {
    lappend faults "chain $index: ends on a synchronizer's first stage"
  }
  incr chained $length
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 6]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend faults "chains 0 to 6 unbalanced: $core_lengths"
}
if {$chained != $scan_flops} {
  lappend faults "$scan_flops scan flops, $chained in chains"
}

# scan_en reaches the scan enable pins of the flops and of the clock gates
# through a tree; a gate's SE must trace back to scan_en through buffers and
# an even number of inverters (repair may pair inverters on a long net)
proc from_scan_enable {net} {
  set inverters 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [r2c_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match *dbBTerm* $driver]} {
      return [expr {[$driver getName] eq "scan_en" && $inverters % 2 == 0}]
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      return 0
    }
    if {[string match INV* $cell]} {
      incr inverters
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set widest 0
set gates 0
set gates_on_tree 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[from_scan_enable [[$inst findITerm SE] getNet]]} {
      incr gates_on_tree
    }
  }
}
foreach net [$block getNets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE" && [regexp {^(SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$widest > 32} {
  lappend faults "scan_en: a net drives $widest scan enable pins"
}
if {$gates_on_tree != $gates} {
  lappend faults "scan_en: $gates_on_tree of $gates clock gates on scan_en"
}

#------------------------------------------------------------------------------
# Routing layers: signals on M1 to M7, supply pins on M9
#------------------------------------------------------------------------------
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M5} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    lappend faults "setting $name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}], planned $expected"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName], planned M9"
        break
      }
    }
  }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
puts [format "check_floorplan: utilization %.1f%%, core %.2f x %.2f um, %d macros, chains %s, %d of %d clock gates on scan_en" \
  $utilization [um [$core dx]] [um [$core dy]] [llength $macros] $lengths $gates_on_tree $gates]
puts "check_floorplan: walker to bank outlines (um) [join $walker_distances {, }]"
foreach fault $faults {
  puts "check_floorplan: FAIL $fault"
}
if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: PASS"

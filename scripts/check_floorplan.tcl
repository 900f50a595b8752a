#==============================================================================
# check_floorplan.tcl : floorplan and scan targets on a placed design
#==============================================================================
# R2C_ODB=3_3_place_gp.odb [R2C_CONFIG=flow/config.mk] [R2C_CASE=bad.tcl]
# [R2C_FINISHED=1] [R2C_MASKED_GATES=kind], run by make check-floorplan (in
# the place-and-route tool)
# Holds the first global placement and the flow's settings to the plan:
# utilization, halos, pin sides, macro pin edges, scan chains and routing
# layers. R2C_CASE names a script that edits the design first (a bad case).
# R2C_FINISHED=1 reads a finished database instead: fill and decap cells
# are left out of the utilization, and the chains are traced through the
# inverters that repair puts on them. R2C_MASKED_GATES names the gate kind
# (sram, ingest or register) whose SE is scan_en ORed with a bit that
# test_mode masks, as a metal-only change may build it.

source flow/scan_common.tcl

read_db $::env(R2C_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set config [expr {[info exists ::env(R2C_CONFIG)] ? $::env(R2C_CONFIG) : "flow/config.mk"}]

# Settings of the flow, as the configuration gives them, with the files
# that it includes read first
proc read_settings {config settings} {
  set channel [open $config r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*include\s+\$\(R2C_ROOT\)/(\S+)\s*$} $line -> included]} {
      set settings [read_settings $included $settings]
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}
set settings [read_settings $config {}]

if {[info exists ::env(R2C_CASE)]} {
  source $::env(R2C_CASE)
}

set faults {}
proc um {value} { return [expr {double($value) / $::units}] }
set ::units $units

set core [$block getCoreArea]
set die  [$block getDieArea]
set finished [expr {[info exists ::env(R2C_FINISHED)] && $::env(R2C_FINISHED)}]

#------------------------------------------------------------------------------
# Outline of each implementation
#------------------------------------------------------------------------------
# Releases 1.5 and 1.6 keep release 1.2's outline, fixed at RTL freeze
# (specification, section 7), the compact derivative has its own (section
# 12). Any other die or core fails, in the database and in the flow's
# settings alike; the utilization target is the implementation's own.
set outlines {
  flow/config.mk         {{0.000 0.000 193.968 289.440} {2.160 2.160 191.808 287.280}}
  flow/config_1g.mk      {{0.000 0.000 193.968 289.440} {2.160 2.160 191.808 287.280}}
  flow/config_compact.mk {{0.000 0.000 175.392 261.360} {2.160 2.160 173.232 259.200}}
}
set planned [expr {[dict exists $outlines $config] ? [dict get $outlines $config] : [dict get $outlines flow/config.mk]}]
lassign $planned frozen_die frozen_core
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
  if {$finished && [regexp {^(FILLER|DECAP)} [$master getName]]} continue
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
# gate that holds scan_out at 0 in functional mode). A finished database has
# inverters on the chains as well.
set chain_cells [expr {$finished ? {^(BUF|HB|INV)} : {^(BUF|HB)}}]
proc chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp $::chain_cells [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]} {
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
# an even number of inverters (repair may pair inverters on a long net, and
# may use the clock inverters, CKINVDC, as the scan capture test allows)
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
    if {![regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      return 0
    }
    if {[regexp {^(INV|CKINV)} $cell]} {
      incr inverters
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A gate of the kind in R2C_MASKED_GATES must instead have an SE that is
# exactly scan_en once test_mode is 1 and is not scan_en otherwise. Its
# cone is evaluated over every value of its sources (ports and the outputs
# of flops and macros), with the cells' functions taken from the platform's
# Verilog models.
proc gate_kind {name} {
  if {[string match *.u_sram.* $name]} {
    return sram
  }
  if {[string match u_ingest.* $name]} {
    return ingest
  }
  return register
}

proc cell_functions {} {
  set home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set folder $home/platforms/asap7/verilog/stdcell
  set files [glob -nocomplain $folder/asap7sc7p5t_*.v]
  if {![llength $files]} {
    error "no cell models in $folder"
  }
  set functions {}
  foreach file $files {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    foreach chunk [split [string map {endmodule \x01} $text] \x01] {
      if {![regexp {module\s+(\w+)_ASAP7_75t_[A-Z]+\s*(.*)$} $chunk -> cell body]} continue
      set specify [string first specify $body]
      if {$specify >= 0} {
        set body [string range $body 0 [expr {$specify - 1}]]
      }
      set gates {}
      foreach statement [lrange [split $body \;] 1 end] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(input|output|wire|reg)\M} $statement]} continue
        if {![regexp {^(\w+)\s*\(([^()]*)\)$} $statement -> kind arguments]
            || $kind ni {and or not nand nor xor xnor buf}} {
          set gates {}
          break
        }
        lappend gates [list $kind {*}[lmap word [split $arguments ,] { string trim $word }]]
      }
      if {[llength $gates]} {
        dict set functions $cell $gates
      }
    }
  }
  return $functions
}

proc cell_function {master} {
  if {![regexp {^(\w+)_ASAP7_75t_[A-Z]+$} $master -> cell] || ![dict exists $::functions $cell]} {
    return ""
  }
  return [dict get $::functions $cell]
}

# Sources and combinational cells of a net's cone, or an error for an
# undriven net or a cone too wide to enumerate
proc cone {net} {
  set sources {}
  set cells {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      error "open pin"
    }
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [r2c_driver $net]
    if {$driver eq "NULL"} {
      error "undriven net [$net getName]"
    }
    if {[string match *dbBTerm* $driver]} {
      dict set sources [$driver getName] 1
      continue
    }
    set inst [$driver getInst]
    set gates [cell_function [[$inst getMaster] getName]]
    if {$gates eq ""} {
      dict set sources "[$inst getName]/[[$driver getMTerm] getName]" 1
      continue
    }
    dict set cells [$inst getName] 1
    if {[dict size $cells] > 200} {
      error "more than 200 cells"
    }
    foreach pin [cell_inputs $gates] {
      lappend pending [[$inst findITerm $pin] getNet]
    }
  }
  if {[dict size $sources] > 12} {
    error "[dict size $sources] sources, more than 12"
  }
  return [list [dict keys $sources] [dict keys $cells]]
}

proc cell_inputs {gates} {
  set outputs [lmap gate $gates { lindex $gate 1 }]
  set inputs {}
  foreach gate $gates {
    foreach word [lrange $gate 2 end] {
      if {$word ni $outputs && ![regexp {^1'b[01]$} $word] && $word ni $inputs} {
        lappend inputs $word
      }
    }
  }
  return $inputs
}

proc primitive {kind values} {
  switch $kind {
    buf - not { set value [lindex $values 0] }
    and - nand { set value [expr {[lsearch $values 0] < 0}] }
    or - nor { set value [expr {[lsearch $values 1] >= 0}] }
    default { set value [expr {[tcl::mathop::+ {*}$values] % 2}] }
  }
  return [expr {$kind in {not nand nor xnor} ? !$value : $value}]
}

proc net_value {net} {
  set name [$net getName]
  if {[dict exists $::values $name]} {
    return [dict get $::values $name]
  }
  set driver [r2c_driver $net]
  if {[string match *dbBTerm* $driver]} {
    set value [dict get $::assignment [$driver getName]]
  } else {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set gates [cell_function [[$inst getMaster] getName]]
    if {$gates eq ""} {
      set value [dict get $::assignment "[$inst getName]/$pin"]
    } else {
      set wires {1'b0 0 1'b1 1}
      foreach word [cell_inputs $gates] {
        dict set wires $word [net_value [[$inst findITerm $word] getNet]]
      }
      while {[llength $gates]} {
        set waiting {}
        foreach gate $gates {
          set words [lrange $gate 2 end]
          set ready 1
          foreach word $words {
            if {![dict exists $wires $word]} {
              set ready 0
            }
          }
          if {!$ready} {
            lappend waiting $gate
            continue
          }
          dict set wires [lindex $gate 1] [primitive [lindex $gate 0] [lmap word $words { dict get $wires $word }]]
        }
        if {[llength $waiting] == [llength $gates]} {
          error "cell [[$inst getMaster] getName]: primitives form a loop"
        }
        set gates $waiting
      }
      set value [dict get $wires $pin]
    }
  }
  dict set ::values $name $value
  return $value
}

# Whether a net equals the port for every value of its free sources, with
# the sources in fixed held at their values
proc equals_port {net sources port fixed} {
  set free {}
  foreach source $sources {
    if {![dict exists $fixed $source]} {
      lappend free $source
    }
  }
  if {$port ni $free} {
    return 0
  }
  for {set number 0} {$number < (1 << [llength $free])} {incr number} {
    set ::assignment $fixed
    set bit 0
    foreach source $free {
      dict set ::assignment $source [expr {($number >> $bit) & 1}]
      incr bit
    }
    set ::values {}
    if {[net_value $net] != [dict get $::assignment $port]} {
      return 0
    }
  }
  return 1
}

proc masked_test_enable {net} {
  if {[catch {cone $net} found]} {
    return "SE cone: $found"
  }
  lassign $found sources cells
  if {[equals_port $net $sources scan_en {}]} {
    return "scan_en whatever test_mode"
  }
  if {[equals_port $net $sources scan_en {test_mode 1}]} {
    return masked
  }
  return "not scan_en with test_mode at 1, sources [lsort $sources]"
}

set masked_kind [expr {[info exists ::env(R2C_MASKED_GATES)] ? $::env(R2C_MASKED_GATES) : ""}]
if {$masked_kind ne ""} {
  set functions [cell_functions]
}
set widest 0
set gates 0
set gates_on_tree 0
set gates_masked 0
set masked_planned 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    set net [[$inst findITerm SE] getNet]
    set name [string map {\\ ""} [$inst getName]]
    if {$masked_kind eq "" || [gate_kind $name] ne $masked_kind} {
      if {[from_scan_enable $net]} {
        incr gates_on_tree
      } elseif {$masked_kind ne ""} {
        lappend faults "scan_en: gate $name: SE not from scan_en"
      }
      continue
    }
    incr masked_planned
    set found [masked_test_enable $net]
    if {$found eq "masked"} {
      incr gates_masked
    } else {
      lappend faults "scan_en: gate $name: $found"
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
if {$masked_kind eq "" && $gates_on_tree != $gates} {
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
if {$masked_kind ne ""} {
  puts "check_floorplan: $gates_masked of $masked_planned $masked_kind clock gates on scan_en once test_mode is 1"
}
puts "check_floorplan: walker to bank outlines (um) [join $walker_distances {, }]"
foreach fault $faults {
  puts "check_floorplan: FAIL $fault"
}
if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: PASS"

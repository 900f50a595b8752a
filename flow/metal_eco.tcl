#==============================================================================
# metal_eco.tcl : metal-only change on a released routed database
#==============================================================================
# Run through the flow's run target, which sets the platform's variables.
# make eco-layout gives R2C_ECO_START and R2C_ECO_CHANGES.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(R2C_ECO_START).odb $::env(R2C_ECO_START).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_lines {}
source [file join [file dirname [info script]] eco_wires.tcl]

proc eco_note {line} {
  lappend ::report_lines "metal_eco: $line"
  puts "metal_eco: $line"
}

#------------------------------------------------------------------------------
# Cells at the start
#------------------------------------------------------------------------------
proc footprint {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
  return $cells
}
set start_cells [footprint $block]
eco_note "start [dict size $start_cells] cells, [llength [$block getNets]] nets"

# Each net's wire, path by path, which the router changes on any net that
# it routes again.
proc wire_prints {block} {
  set prints {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set prints [$net getName] [wire_paths $wire]
    }
  }
  return $prints
}
set start_wires [wire_prints $block]

#------------------------------------------------------------------------------
# Edits
#------------------------------------------------------------------------------
# Every spare and revision cell and every spare tie net is dont-touch, which
# refuses a new connection, so each edit lifts it on the cell and net it
# changes and sets it again afterwards.
set touched_nets {}
set lost_pins [dict create]
set gained_pins [dict create]
set created_nets {}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal_eco: no cell $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "metal_eco: no net $name"
  }
  return $net
}

proc eco_pin {inst_name pin_name} {
  set iterm [[eco_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal_eco: cell $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# Moves a pin from its net to another net, or to none when net is NULL.
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set guarded [list $inst $old $net]
  set held {}
  foreach object $guarded {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict lappend ::lost_pins [$old getName] [terminal_shapes $iterm]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict lappend ::gained_pins [$net getName] $iterm
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  eco_touch $old
  eco_touch $net
  eco_note "[$inst getName]/[[$iterm getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] to\
    [expr {$net eq "NULL" ? "open" : [$net getName]}]"
}

# The net on an output pin, made with the given name where the pin is open.
proc eco_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
      error "metal_eco: cannot make net $name"
    }
    lappend ::created_nets $name
    eco_connect $iterm $net
  }
  return $net
}

# The loads on an output pin move behind a spare buffer, all but those on
# the pins named in kept (a scan input, say). The buffer's input leaves its
# tie for the pin's net.
proc eco_buffer_loads {inst_name pin_name buffer_name net_name {kept {}}} {
  set net [[eco_pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    error "metal_eco: $inst_name/$pin_name drives no net"
  }
  set input [eco_pin $buffer_name A]
  set output [eco_pin $buffer_name Y]
  if {[$output getNet] ne "NULL"} {
    error "metal_eco: $buffer_name/Y is already in use on [[$output getNet] getName]"
  }
  if {[llength [$net getBTerms]]} {
    error "metal_eco: net [$net getName] reaches a port"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni $kept} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "metal_eco: net [$net getName] has no load to move"
  }
  set buffered [eco_output_net $output $net_name]
  foreach iterm $loads {
    eco_connect $iterm $buffered
  }
  eco_connect $input $net
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(R2C_ECO_CHANGES)

#------------------------------------------------------------------------------
# Wires of the touched nets
#------------------------------------------------------------------------------
set touched_names_all [lmap net $touched_nets {$net getName}]
# A net that lost a pin keeps its wire less the paths that led only to that
# pin, and a net that gained one keeps its wire for the router to branch
# from. Only where the trim fails is the whole wire routed again.
set kept_wires [dict create]
set branching {}
set renewed {}
set rerouted {}
foreach net $touched_nets {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [dict get $start_wires $name]
  set gained [expr {[dict exists $gained_pins $name] ? [dict get $gained_pins $name] : {}}]
  if {[dict exists $lost_pins $name]} {
    set terminals {}
    foreach iterm [$net getITerms] {
      if {$iterm ni $gained} {
        lappend terminals [terminal_shapes $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend terminals [terminal_shapes $bterm]
    }
    set dropped [concat {*}[dict get $lost_pins $name]]
    if {[llength $terminals] < 2 && ![llength $gained]} {
      # a driver left alone needs no wire
      odb::dbWire_destroy $wire
      eco_note "$name: wire removed, one pin left"
      continue
    }
    set ::trim_fault "the wire has junctions"
    set trimmed [expr {$paths eq "" ? "" : [trim_paths $paths $dropped $terminals]}]
    if {$trimmed eq "" && $::trim_fault eq "nothing kept" && [llength $gained]} {
      # the whole wire led to the dropped pin, so the net is routed anew
      # from its remaining pin
      odb::dbWire_destroy $wire
      lappend renewed $name
      eco_note "$name: its whole wire led to the dropped pin, so it is routed anew"
      continue
    }
    if {$trimmed eq ""} {
      eco_note "$name: wire not trimmed, $::trim_fault"
      odb::dbWire_destroy $wire
      lappend rerouted $name
      continue
    }
    set paths $trimmed
  }
  dict set kept_wires $name $paths
  if {[llength $gained]} {
    lappend branching $name
  }
}
eco_note "[llength $touched_nets] nets touched: [join [lmap net $touched_nets {$net getName}] {, }]"
eco_note "[llength $created_nets] nets made, [dict size $kept_wires] nets keep their wires\
  ([llength $branching] of them gain a branch), [llength $renewed] routed anew, [llength $rerouted] not trimmed\
  and routed again whole [lrange $rerouted 0 9]"

#------------------------------------------------------------------------------
# Routing of the new nets and branches
#------------------------------------------------------------------------------
# The incremental global route takes parts of the touched wires off, so
# the kept paths are written back before the detailed route. Every other
# wire is held as a special net, which the router neither moves nor
# routes, and checked with all nets once released.
global_route -end_incremental
dict for {name paths} $kept_wires {
  write_paths [$block findNet $name] $paths
}

set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $branching} {
    $net setSpecial
    lappend held $net
  }
}
eco_note "[llength $held] wires held"

set drc_report [file join $::env(REPORTS_DIR) 6_0_metal_eco_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
foreach net $held {
  $net clearSpecial
}

proc marker_count {report} {
  if {![file exists $report]} {
    error "metal_eco: no router report $report"
  }
  set channel [open $report r]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
set markers [marker_count $drc_report]

# the tool's own check of rules and wiring, opens included
source $::env(R2C_WIRING_CHECK)
set check_markers [wiring_fault_count [file join $::env(REPORTS_DIR) 6_0_metal_eco_check.rpt]]
eco_note "$markers router markers, $check_markers once every wire is released"

#------------------------------------------------------------------------------
# Wires against the start
#------------------------------------------------------------------------------
# Held wires must be exactly as they were, trimmed ones as trimmed. A
# branching wire must still cover every kept segment and via, which the
# router may split where a branch joins; its patches may change.
set end_wires [wire_prints $block]
set moved_nets {}
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $end_wires]]] {
  if {$name in $branching || $name in $renewed || $name in $rerouted || $name in $created_nets} {
    continue
  }
  if {$name in $touched_names_all && ![dict exists $start_wires $name]} {
    continue
  }
  set before [expr {[dict exists $kept_wires $name] ? [dict get $kept_wires $name] : \
    ([dict exists $start_wires $name] && [lsearch -exact $touched_names_all $name] < 0 ? [dict get $start_wires $name] : "")}]
  set after [expr {[dict exists $end_wires $name] ? [dict get $end_wires $name] : ""}]
  if {$before ne $after} {
    lappend moved_nets $name
  }
}
eco_note "[llength $moved_nets] other nets rerouted [lrange $moved_nets 0 9]"

set lost_wires {}
set branch_paths 0
foreach name $branching {
  set kept [dict get $kept_wires $name]
  set after [dict get $end_wires $name]
  set after_shapes [concat {*}[lmap path $after {path_shapes $path}]]
  set missing 0
  foreach path $kept {
    if {[path_is_patch $path]} {
      continue
    }
    foreach shape [path_shapes $path] {
      if {![shape_covered $shape $after_shapes]} {
        incr missing
        eco_note "  $name: lost $path"
        break
      }
    }
  }
  if {$missing} {
    lappend lost_wires "$name ($missing of [llength $kept] paths)"
  }
  incr branch_paths [expr {[llength $after] - [llength $kept]}]
}
eco_note "[llength $lost_wires] branching wires lost kept paths [lrange $lost_wires 0 9]"

# new wire, in um, for the picture of the change
set channel [open [file join $::env(REPORTS_DIR) 6_0_metal_eco_wires.txt] w]
set units [$block getDbUnitsPerMicron]
foreach name [concat $created_nets $renewed $branching] {
  if {![dict exists $end_wires $name]} {
    continue
  }
  set kept [expr {[dict exists $kept_wires $name] ? [dict get $kept_wires $name] : {}}]
  foreach path [dict get $end_wires $name] {
    if {$path in $kept} {
      continue
    }
    foreach shape [path_shapes $path] {
      lassign $shape layer x1 y1 x2 y2
      if {[[[ord::get_db_tech] findLayer $layer] getType] eq "ROUTING"} {
        puts $channel [format "wire %.3f %.3f %.3f %.3f %s" [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
          [expr {double($x2) / $units}] [expr {double($y2) / $units}] $layer]
      }
    }
  }
}
close $channel
eco_note "[llength $branching] branching wires gained $branch_paths paths"

set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
eco_note "[llength $open_nets] nets unrouted [lrange $open_nets 0 9]"

#------------------------------------------------------------------------------
# Cells unchanged
#------------------------------------------------------------------------------
set end_cells [footprint $block]
set changed {}
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $end_cells $name] ne $cell} {
    lappend changed "$name [dict get $end_cells $name], was $cell"
  }
}
dict for {name cell} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added ([lindex $cell 0])"
  }
}
eco_note "[llength $changed] cells added, removed, moved or resized"
foreach line [lrange $changed 0 19] {
  eco_note "  $line"
}

#------------------------------------------------------------------------------
# Timing through the touched nets, on extracted wires
#------------------------------------------------------------------------------
set spef [file join $::env(OBJECTS_DIR) 6_0_metal_eco.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
proc worst_slack_of {pins kind} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
foreach net $touched_nets {
  set pins [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"]
  if {[llength $pins]} {
    eco_note "[$net getName]: setup slack [worst_slack_of $pins max], hold slack [worst_slack_of $pins min]"
  }
}
with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
foreach line [split [string trim $summary] \n] {
  eco_note $line
}

set channel [open [file join $::env(REPORTS_DIR) 6_0_metal_eco.txt] w]
puts $channel [join $report_lines \n]
close $channel

if {[llength $changed] || [llength $open_nets] || $markers || $check_markers || [llength $moved_nets] || [llength $lost_wires]} {
  error "metal_eco: [llength $changed] cells changed, [llength $open_nets] nets unrouted, [expr {$markers + $check_markers}] router markers,\
    [llength $moved_nets] other nets rerouted, [llength $lost_wires] branching wires lost kept paths"
}
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
file copy -force [file join $::env(RESULTS_DIR) $::env(R2C_ECO_START).sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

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

# Length, shape count and extent of each net's wire, which the router
# changes on any net that it routes again.
proc wire_prints {block} {
  set prints {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set prints [$net getName] \
        [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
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
# Routing of the touched nets
#------------------------------------------------------------------------------
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_note "[llength $touched_nets] nets touched: [join [lmap net $touched_nets {$net getName}] {, }]"

global_route -end_incremental
set drc_report [file join $::env(REPORTS_DIR) 6_0_metal_eco_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
eco_note "$markers router markers"

set touched_names [lmap net $touched_nets {$net getName}]
set end_wires [wire_prints $block]
set moved_nets {}
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $end_wires]]] {
  set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : ""}]
  set after  [expr {[dict exists $end_wires $name] ? [dict get $end_wires $name] : ""}]
  if {$name ni $touched_names && $before ne $after} {
    lappend moved_nets $name
  }
}
eco_note "[llength $moved_nets] other nets rerouted [lrange $moved_nets 0 9]"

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

if {[llength $changed] || [llength $open_nets] || $markers} {
  error "metal_eco: [llength $changed] cells changed, [llength $open_nets] nets unrouted, $markers router markers"
}
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
file copy -force [file join $::env(RESULTS_DIR) $::env(R2C_ECO_START).sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

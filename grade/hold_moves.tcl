#==============================================================================
# hold_moves.tcl : hold buffers off setup-critical segments
#==============================================================================
# R2C_IN R2C_SDC R2C_OUT R2C_REPORT R2C_SLOW_LIBS R2C_FAST_LIBS, from make
# grade-eco, on the filled route before the ECO's repair

define_corners slow fast
foreach lib $::env(R2C_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(R2C_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(R2C_IN)
read_sdc $::env(R2C_SDC)
set_propagated_clock [all_clocks]
source $::env(R2C_ROOT)/flow/layer_rc.tcl
source $::env(R2C_ROOT)/flow/fastroute.tcl
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set block [ord::get_db_block]

# A hold buffer whose worst setup path comes within setup_limit of the
# limit is taken out where the hold paths through it keep hold_keep after
# losing its delay. The limit stands 15 ps above the 25 ps that makes a
# path setup-critical, because the repair that follows and the extracted
# wires of the merged nets move slacks by a few ps. Two buffers in series
# are taken one a round, since each round's slacks hold for one removal.
set setup_limit 40.0
set hold_keep   15.0
set rounds      3

proc hold_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

set lines {}
set removed_total 0
for {set round 1} {$round <= $rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $rules
  set removed {}
  set touched {}
  set needed {}
  set kept 0
  foreach inst [hold_buffers] {
    set name [$inst getName]
    set output [get_pins $name/Y]
    set input  [get_pins $name/A]
    set setup [pin_value $output slack_max]
    if {$setup eq "" || $setup >= $setup_limit} continue
    set hold [pin_value $output slack_min]
    set delay [expr {[pin_value $output arrival_min_rise] - [pin_value $input arrival_min_rise]}]
    if {$hold eq "" || $hold - $delay < $hold_keep} {
      incr kept
      set shown [expr {$hold eq "" ? "none" : [format %.1f $hold]}]
      lappend needed [format "hold_moves:   %-14s setup %6.1f ps, hold %6s ps, delay %5.1f ps, needed" $name $setup $shown $delay]
      continue
    }
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[$in_net getName] in $touched || [$out_net getName] in $touched} continue
    lappend touched [$in_net getName] [$out_net getName]
    lappend removed [list $name $setup $hold $delay [$in_net getName] [$out_net getName]]
  }
  lappend lines [format "hold_moves: round %d, %d hold buffers within %.0f ps of the setup limit can go, %d are needed" \
    $round [llength $removed] $setup_limit $kept]
  puts [lindex $lines end]
  lappend lines {*}$needed
  if {![llength $removed]} break

  # remove_buffers with no names strips every buffer, so the list is checked
  global_route -start_incremental
  set names [lmap entry $removed {lindex $entry 0}]
  if {![llength $names]} {
    error "hold_moves: empty removal list"
  }
  foreach entry $removed {
    lassign $entry name setup hold delay net
    lappend lines [format "hold_moves:   %-14s setup %6.1f ps, hold %6.1f ps, delay %5.1f ps, on %s" $name $setup $hold $delay $net]
  }
  remove_buffers $names
  foreach entry $removed {
    foreach net_name [lrange $entry 4 5] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(R2C_REPORTS) hold_moves_drc_$round.rpt] -verbose 0
  incr removed_total [llength $names]
}

extract_parasitics -for_timing -ext_model_file $rules
with_output_to_variable text {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
regexp {worst slack max (\S+)} $text -> setup
regexp {worst slack min (\S+)} $text -> hold
lappend lines "hold_moves: $removed_total hold buffers removed, setup $setup ps, hold $hold ps"
puts [lindex $lines end]

set channel [open $::env(R2C_REPORT) w]
puts $channel [join $lines \n]
close $channel
write_db $::env(R2C_OUT)

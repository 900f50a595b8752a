#==============================================================================
# eco.tcl : laypnr timing and marker repair on the routed database
#==============================================================================
# R2C_IN R2C_SDC R2C_OUT R2C_REPORTS R2C_SLOW_LIBS R2C_FAST_LIBS, from make eco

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
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

proc eco_summary {label} {
  with_output_to_variable text {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
  }
  regexp {worst slack max (\S+)} $text -> setup
  regexp {worst slack min (\S+)} $text -> hold
  regexp {tns max (\S+)} $text -> tns
  set line "eco: $label: setup $setup ps, TNS $tns ps, hold $hold ps"
  puts $line
  return $line
}

# Spare cells and metal revision pairs, with master and place, so that the
# ECO is seen to leave them as they were
proc eco_kept_cells {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || [string match *g_metal_revision* [$inst getName]]} {
      dict set kept [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $kept
}
set kept_before [eco_kept_cells]

set lines {}
remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
lappend lines [eco_summary "routed"]

#------------------------------------------------------------------------------
# Repair on extracted wires, then markers
#------------------------------------------------------------------------------
repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin 0 -hold_margin 10
set markers [finish_route]
lappend lines "eco: $markers router markers left"
puts [lindex $lines end]

#------------------------------------------------------------------------------
# Fillers of both Vt
#------------------------------------------------------------------------------
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP)\w*_ASAP7_75t_[RL]$} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement
global_connect

extract_parasitics -for_timing -ext_model_file $rules
lappend lines [eco_summary "after the ECO"]

set kept_after [eco_kept_cells]
set changed [expr {abs([dict size $kept_after] - [dict size $kept_before])}]
dict for {name cell} $kept_before {
  if {![dict exists $kept_after $name] || [dict get $kept_after $name] ne $cell} {
    incr changed
  }
}
if {$changed} {
  error "eco: $changed spare or metal revision cells changed, removed or added"
}
lappend lines "eco: [dict size $kept_after] spare and metal revision cells unchanged"
puts [lindex $lines end]

set channel [open [file join $::env(R2C_REPORTS) eco.txt] w]
puts $channel [join $lines \n]
close $channel
write_db $::env(R2C_OUT)

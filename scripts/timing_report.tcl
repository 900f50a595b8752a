#==============================================================================
# timing_report.tcl : placed timing at SS, and the dereference loop paths
#==============================================================================
# R2C_ODB=DB R2C_LIBS="..." R2C_REPORT=FILE [R2C_CORNER=SS] [R2C_MODE=func]
#   [R2C_PROPAGATED=1] [R2C_EXTRACT=1]
#   run by make placed-timing, cts-timing and routed-timing (in the
#   place-and-route tool)
# A sign-off mode's SDC (func by default), wires estimated from placement or,
# on a routed database, extracted; clocks ideal or, after CTS, propagated.
# W1: row-buffer read data to walker registers. W2: walker registers to
# row-buffer addresses.

foreach lib $::env(R2C_LIBS) {
  read_liberty $lib
}
read_db $::env(R2C_ODB)
if {[info exists ::env(R2C_PROPAGATED)] && $::env(R2C_PROPAGATED)} {
  set ::clock_tree_built 1
}
set mode [expr {[info exists ::env(R2C_MODE)] ? $::env(R2C_MODE) : "func"}]
source flow/layer_rc.tcl
proc r2c_parasitics {} {
  if {[info exists ::env(R2C_EXTRACT)] && $::env(R2C_EXTRACT)} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds as it is read, so the wires come in first. Read after
# them, the reference was 5 to 9 ps early and the ports looked that much
# better than in sign-off (run r27).
r2c_parasitics
read_sdc constraints/r2c_$mode.sdc
r2c_parasitics

set walker_registers [get_cells -filter "is_sequential == true" {*g_walker*u_walker*}]
set row_macros       [get_cells -filter "ref_name =~ fakeram*" {*u_rowbuf*}]
set read_data        [get_pins -of_objects $row_macros -filter "direction == output"]
set addresses        [get_pins -of_objects $row_macros -filter {name =~ addr_in*}]
set walker_data      [get_pins -of_objects $walker_registers -filter "direction == input"]
set walker_clocks    [get_pins -of_objects $walker_registers -filter "is_clock == true"]

with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_wns -digits 1
  foreach clock {core_clk hclk} {
    puts "group $clock:"
    report_checks -path_delay max -group_path_count 1 -to [get_clocks $clock] -format end -digits 1
  }
}
with_output_to_variable w1 {
  report_checks -path_delay max -from $read_data -to $walker_data -group_path_count 5 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew}
}
with_output_to_variable w2 {
  report_checks -path_delay max -from $walker_clocks -to $addresses -group_path_count 5 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew}
}
with_output_to_variable worst {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end
  report_checks -path_delay max -digits 1 -fields {fanout cap slew}
}
set channel [open $::env(R2C_REPORT) w]
set corner [expr {[info exists ::env(R2C_CORNER)] ? $::env(R2C_CORNER) : "SS"}]
puts $channel "== summary ($mode, $corner)\n$summary"
puts $channel "== W1: row-buffer read data to walker registers\n$w1"
puts $channel "== W2: walker registers to row-buffer addresses\n$w2"
puts $channel "== worst paths\n$worst"
close $channel
puts $summary

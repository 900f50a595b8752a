#==============================================================================
# wiring_check.tcl : laypnr's rule and wiring check of a routed design
#==============================================================================
# Sourced by flow/metal_eco.tcl once every wire is back to normal.

# Markers of the rules and of opens, dead ends and rings, written to report.
proc wiring_fault_count {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  if {![file exists $report]} {
    error "wiring_check: no report $report"
  }
  set channel [open $report r]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

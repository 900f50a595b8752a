#==============================================================================
# global_route.tcl : overflow and setup gates before detailed routing
#==============================================================================
# The last congestion report of the stage lists every gcell edge over its
# adjusted capacity, and the router writes it only where overflow is left
# (pre_global_route.tcl removes older ones). The router's own message counts
# edges with free tracks left as passed, so the report is counted instead.

set congestion_report [file join $::env(REPORTS_DIR) congestion_post_recover_power.rpt]
set overflow 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report r]
  set overflow [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}

with_output_to_variable slack_text { report_worst_slack -max -digits 1 }
if {![regexp {worst slack max (\S+)} $slack_text -> worst_slack] || ![string is double -strict $worst_slack]} {
  error "global_route: cannot read the worst slack from '$slack_text'"
}

set summary [format "global_route: %d gcell edges over capacity, worst setup slack %.1f ps (floor %s)" \
  $overflow $worst_slack $::env(R2C_ROUTE_WNS_FLOOR)]
set channel [open [file join $::env(REPORTS_DIR) global_route_gate.txt] w]
puts $channel $summary
close $channel
puts $summary

if {$overflow > 0} {
  error "global_route: overflow on $overflow gcell edges, see $congestion_report"
}
if {$worst_slack < $::env(R2C_ROUTE_WNS_FLOOR)} {
  error "global_route: setup misses by [expr {-$worst_slack}] ps, more than the floor allows"
}

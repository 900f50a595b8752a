#==============================================================================
# detail_route.tcl : router markers after detailed routing
#==============================================================================
# The markers are counted from the router's report and written beside it;
# the ECO stage clears what is left.

set drc_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set channel [open [file join $::env(REPORTS_DIR) detail_route_markers.txt] w]
puts $channel "detail_route: $markers router markers"
close $channel
puts "detail_route: $markers router markers"

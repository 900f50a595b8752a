#==============================================================================
# pre_global_route.tcl : clear the congestion reports of earlier runs
#==============================================================================
# The router writes a congestion report only where overflow is left, so a
# stale one would stand for this run's.
foreach report [glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]] {
  file delete $report
}

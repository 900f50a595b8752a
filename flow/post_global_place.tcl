#==============================================================================
# post_global_place.tcl : scan chains, then the placed-design checks
#==============================================================================
source $::env(R2C_ROOT)/flow/scan_stitch.tcl
source $::env(R2C_ROOT)/flow/scan_enable_tree.tcl
estimate_parasitics -placement
source $::env(R2C_ROOT)/flow/check_placed.tcl

#==============================================================================
# post_global_place.tcl : scan chains, port buffers, placed-design checks
#==============================================================================
source $::env(R2C_ROOT)/flow/scan_stitch.tcl
source $::env(R2C_ROOT)/flow/scan_enable_tree.tcl
source $::env(R2C_ROOT)/flow/port_buffers.tcl
estimate_parasitics -placement
source $::env(R2C_ROOT)/flow/check_placed.tcl

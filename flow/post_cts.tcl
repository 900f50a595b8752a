#==============================================================================
# post_cts.tcl : SRAM clocks, scan order, then timing repair
#==============================================================================
source $::env(R2C_ROOT)/flow/sram_clocks.tcl
source $::env(R2C_ROOT)/flow/scan_order.tcl

#------------------------------------------------------------------------------
# Constraints against the built tree, then repair
#------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(R2C_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

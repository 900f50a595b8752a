#==============================================================================
# post_cts.tcl : SRAM clocks, scan order, then timing repair
#==============================================================================
source $::env(R2C_ROOT)/flow/sram_clocks.tcl
source $::env(R2C_ROOT)/flow/scan_order.tcl

# Spare flops are sinks of the built tree now, so dont-touch can hold them
# through repair; before the tree it would have stopped the tree builder.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "post_cts: $spare_flops spare flops kept"

#------------------------------------------------------------------------------
# Constraints against the built tree, then repair
#------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(R2C_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

#==============================================================================
# check_placed_bad.sdc : flow constraints with two faults
#==============================================================================
# Read by flow/check_placed.tcl in place of the flow's SDC (R2C_FLOW_SDC);
# the check must fail on both lines below the first.
source constraints/r2c_flow.sdc
set_output_delay -clock core_clk -max 445 [get_ports col_tlast_typo]
unset_output_delay -clock core_clk [get_ports col_tlast]

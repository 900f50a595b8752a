#==============================================================================
# r2c_flow.sdc : layout flow constraints, test inputs left free
#==============================================================================
set r2c_mode func
source constraints/r2c_common.sdc

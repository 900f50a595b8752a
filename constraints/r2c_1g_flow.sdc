#==============================================================================
# r2c_1g_flow.sdc : layout flow constraints of the 1 GHz grade
#==============================================================================
set r2c_mode func
source constraints/r2c_1g_common.sdc

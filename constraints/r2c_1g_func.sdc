#==============================================================================
# r2c_1g_func.sdc : functional mode at 1 GHz
#==============================================================================
set r2c_mode       func
set r2c_test_value 0
source constraints/r2c_1g_common.sdc

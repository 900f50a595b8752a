#==============================================================================
# r2c_func.sdc : functional mode at 900 MHz
#==============================================================================
set r2c_mode       func
set r2c_test_value 0
source constraints/r2c_common.sdc

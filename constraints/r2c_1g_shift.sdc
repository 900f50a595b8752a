#==============================================================================
# r2c_1g_shift.sdc : scan shift at 100 MHz, 1 GHz grade
#==============================================================================
set r2c_mode       shift
set r2c_test_value 1
source constraints/r2c_1g_common.sdc

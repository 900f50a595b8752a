#==============================================================================
# r2c_shift.sdc : scan shift at 100 MHz
#==============================================================================
set r2c_mode       shift
set r2c_test_value 1
source constraints/r2c_common.sdc

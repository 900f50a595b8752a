#==============================================================================
# floorplan.tcl : after the outline, scan flops and pins
#==============================================================================
source $::env(R2C_ROOT)/flow/scan_swap.tcl
source $::env(R2C_ROOT)/flow/pins.tcl

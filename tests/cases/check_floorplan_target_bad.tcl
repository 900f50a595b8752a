#==============================================================================
# check_floorplan_target_bad.tcl : another implementation's utilization target
#==============================================================================
# The derivative's database held to the 52 % of releases 1.5 and 1.6
dict set settings R2C_UTILIZATION 0.52

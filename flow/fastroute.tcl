#==============================================================================
# fastroute.tcl : global routing layers and capacities
#==============================================================================
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl

# M6 holds no pins, and over the SRAMs it is the only horizontal layer, so
# it keeps a smaller reserve than the platform's 25%. At 25% the value
# banks' traffic to the drain overflowed it over the east column by one
# track on 44 gcell edges. At 15% the walker strip's wires to the east,
# which leave through the gaps between the east row banks on M2, M4 and M6
# and cross the banks on M6 alone, overflowed one edge by one track at row
# bank 7's pin edge (run r32). An edge's M6 tracks then round down by one,
# so M6 keeps 5%, as in the 1 GHz grade.
set_global_routing_layer_adjustment M6 0.05

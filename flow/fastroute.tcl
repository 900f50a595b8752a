#==============================================================================
# fastroute.tcl : global routing layers and capacities
#==============================================================================
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl

# M6 holds no pins, and over the SRAMs it is the only horizontal layer, so
# it keeps a smaller reserve than the platform's 25%. At 25% the value
# banks' traffic to the drain overflowed it over the east column by one
# track on 44 gcell edges.
set_global_routing_layer_adjustment M6 0.15

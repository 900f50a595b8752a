#==============================================================================
# fastroute_compact.tcl : global routing capacities, compact derivative
#==============================================================================
source $::env(R2C_ROOT)/flow/fastroute.tcl

# M6 holds no pins anywhere, and over the SRAMs it is the only horizontal
# layer, so its reserve is cut further than release 1.2's. At 15 % the
# walkers' wires to the column builder, which cross the east row-bank
# column, overflowed M6 by one track on two gcell edges at the west edge
# of row bank 7 (run r27), with free tracks left.
set_global_routing_layer_adjustment M6 0.10

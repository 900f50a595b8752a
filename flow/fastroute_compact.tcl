#==============================================================================
# fastroute_compact.tcl : global routing capacities, compact derivative
#==============================================================================
source $::env(R2C_ROOT)/flow/fastroute.tcl

# The platform's reserve of 25 % is kept for pin access, and no cell or
# macro has a pin above M4: only the north and south ports stand on M5.
# At the derivative's density the vertical layers of the value and east
# strips and M6 over the row banks ran out first (run r27), so M5 and M7
# keep 15 % and M6, the only horizontal layer over the SRAMs, 10 %.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15

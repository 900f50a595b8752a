#==============================================================================
# fastroute_1g.tcl : global routing capacities, 1 GHz grade
#==============================================================================
source $::env(R2C_ROOT)/flow/fastroute.tcl

# M6 is the only horizontal layer over the SRAMs and carries no pin, so its
# reserve only keeps the detailed router some slack. The grade's netlist,
# with more buffers than the main flow's, needs all 8 M6 tracks of one edge
# over value bank 7, where the east strip's drain logic reads banks 0 to 3
# (run r31). The edge's capacity rounds to 7 tracks at 15 % and at 10 %, so
# M6 keeps 5 %.
set_global_routing_layer_adjustment M6 0.05

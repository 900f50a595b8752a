#==============================================================================
# changes.tcl : metal-only edits of metal revision 1
#==============================================================================
# Sourced by flow/metal_eco.tcl between the start and the end of the
# incremental global route.

#------------------------------------------------------------------------------
# Metal revision 1
#------------------------------------------------------------------------------
set bit0 {u_ahb.g_metal_revision[0].u_bit}
eco_connect [eco_pin $bit0.u_keep A] [eco_output_net [eco_pin $bit0.u_tie_high H] metal_revision_0_high]

#------------------------------------------------------------------------------
# Spare buffer ahead of the ROWS counter's top bit
#------------------------------------------------------------------------------
# The loads of rows_q[31] move behind the spare buffer 6 um away in cluster
# c3r7. Paths from this bit have over 800 ps of setup slack at SS, and the
# buffer only adds to their hold slack. The scan input of the next flop in
# the chain stays on the flop's output, so that shift timing is unchanged.
eco_buffer_loads {u_ahb.rows_q[31]$_DFF_P_} QN spare_c3r7_bufx2_r_5 rows_q_31_buffered {SI}

#==============================================================================
# bad_reroute.tcl : deliberate fault, an untouched net loses its wire
#==============================================================================
# Edits for make eco-checks-bad. A net that no edit touches loses its wire
# and is marked special, so that the router leaves it, and the stage must
# count it among the other nets rerouted.

set net [[eco_pin {u_ahb.rows_q[30]$_DFF_P_} QN] getNet]
odb::dbWire_destroy [$net getWire]
$net setSpecial

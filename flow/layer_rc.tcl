#==============================================================================
# layer_rc.tcl : wire values for estimates, clock on M5
#==============================================================================
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# The clock tree is routed on M5 and above; the platform's clock estimate
# (51 ohm/mm, about M2) would overstate its delay.
set_wire_rc -clock -layer M5

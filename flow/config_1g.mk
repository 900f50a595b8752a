#==============================================================================
# config_1g.mk : flow settings of the 1 GHz grade
#==============================================================================
# Release 1.5's settings and hooks, with the grade's netlist and constraints.

include $(R2C_ROOT)/flow/config.mk

export SYNTH_NETLIST_FILES  = $(R2C_ROOT)/build/grade/synth/r2c.v
export SDC_FILE             = $(R2C_ROOT)/constraints/r2c_1g_flow.sdc
export R2C_FLOW_SDC         = $(SDC_FILE)
export FASTROUTE_TCL        = $(R2C_ROOT)/flow/fastroute_1g.tcl

#==============================================================================
# tools.mk : which program runs each step
#==============================================================================
# Synthesis
SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT ?= $(R2C_ROOT)/tools/synth.tcl

# Place and route (the flow's OPENROAD_EXE), and the program that draws
# pictures and runs the checks that need no laypnr command of its own
PNR_EXE      ?= /usr/local/bin/laypnr
PNR_FLAGS    ?= -exit -no_init
VIEW_EXE     ?= openroad

#==============================================================================
# tools.mk : which program runs each step
#==============================================================================
# Synthesis
SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT ?= $(R2C_ROOT)/tools/synth.tcl

# Place and route (the flow's OPENROAD_EXE), and the programs that draw
# the placed and the routed layout
PNR_EXE      ?= /usr/local/bin/laypnr
PNR_FLAGS    ?= -exit -no_init
VIEW_EXE     ?= klayout
IMAGE_EXE    ?= openroad

# Clock tree options of laypnr's builder: it spends skew on timing unless
# -max_skew bounds it, and the specification allows 80 ps in all, of which
# the SRAMs' earlier clock takes part. Replaces CTS_BUF_LIST and the rest.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
  -max_skew 30

# ECO on the routed database, in laypnr's own commands
ECO_SCRIPT   ?= $(R2C_ROOT)/tools/eco.tcl
WIRING_CHECK ?= $(R2C_ROOT)/tools/wiring_check.tcl

# Two-state random start of the whole RTL in the simulator, for the bench
# runs from a random state (make bench-random-start SEED=N)
RANDOM_START_FLAGS = --two-state=random:$(SEED) --two-state-module r2c

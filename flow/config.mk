#==============================================================================
# config.mk : ORFS settings for r2c, by stage
#==============================================================================
# Read by the flow's Makefile through DESIGN_CONFIG; R2C_ROOT is the checkout
# and the library lists come from flow/library_lists.tcl.

include $(R2C_ROOT)/build/flow/libraries.mk

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
export DESIGN_NAME          = r2c
export DESIGN_NICKNAME      = r2c
export PLATFORM             = asap7

export SYNTH_NETLIST_FILES  = $(R2C_ROOT)/build/synth/r2c.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(R2C_ROOT)/constraints/r2c_flow.sdc
export R2C_FLOW_SDC         = $(SDC_FILE)

#------------------------------------------------------------------------------
# Libraries: RVT first (ties, taps, fill), LVT beside it, no SLVT
#------------------------------------------------------------------------------
export ASAP7_USE_VT         = RVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(R2C_SLOW_LIBS)
export FAST_LIB_FILES       = $(R2C_FAST_LIBS)
export WC_NLDM_LIB_FILES    = $(R2C_SLOW_LIBS)
export BC_NLDM_LIB_FILES    = $(R2C_FAST_LIBS)
export ADDITIONAL_LEFS      = $(R2C_EXTRA_LEFS)
export ADDITIONAL_GDS       = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds

# DFFHQx4 and DFFLQx4 have no scan twin; the rest is the platform's list.
export DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

export LAYER_PARASITICS_FILE = $(R2C_ROOT)/flow/layer_rc.tcl

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# Outline frozen with the RTL, from 52 % starting utilization of its
# netlist (specification, section 7); the check holds the flow to it.
export DIE_AREA             = 0 0 193.968 289.440
export CORE_AREA            = 2.160 2.160 191.808 287.280
export R2C_UTILIZATION      = 0.52
export PRE_FLOORPLAN_TCL    = $(R2C_ROOT)/flow/pre_floorplan.tcl
export POST_FLOORPLAN_TCL   = $(R2C_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(R2C_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO     = 1.08 1.08
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
# gap between stacked SRAMs, on the M4 pitch; at 0.96 um the gap between
# value banks 5 and 6 overflowed by one track in global routing
export R2C_STACK_GAP        = 1.92
export PDN_TCL              = $(R2C_ROOT)/flow/pdn.tcl
# spare clusters and metal revision pairs, fixed before any logic is placed
export POST_TAPCELL_TCL     = $(R2C_ROOT)/flow/spare_cells.tcl

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
export PLACE_DENSITY        = 0.60
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(R2C_ROOT)/flow/post_global_place.tcl

#------------------------------------------------------------------------------
# Clock tree, LVT clock cells on M5 and above
#------------------------------------------------------------------------------
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL          = $(R2C_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL         = $(R2C_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN    = 10
export SETUP_SLACK_MARGIN   = 0

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export FASTROUTE_TCL        = $(R2C_ROOT)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(R2C_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(R2C_ROOT)/flow/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(R2C_ROOT)/flow/detail_route.tcl

# Detailed routing starts only with no global-route overflow and setup
# within this much of the period (ps, SS).
export R2C_ROUTE_WNS_FLOOR  = -60

#------------------------------------------------------------------------------
# Finishing
#------------------------------------------------------------------------------
# Fillers of both Vt, so that every gap matches its neighbours' implant.
export FILL_CELLS           = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

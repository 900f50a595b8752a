#==============================================================================
# layout.mk : layout of the compact derivative
#==============================================================================

COMPACT_FLOW      := $(COMPACT)/flow
COMPACT_RESULTS   := $(COMPACT_FLOW)/results/asap7/r2c/base
COMPACT_REPORTS   := $(COMPACT_FLOW)/reports/asap7/r2c/base
COMPACT_LOGS      := $(COMPACT_FLOW)/logs/asap7/r2c/base
COMPACT_CONFIG    := flow/config_compact.mk
COMPACT_SDC_FILES := $(FLOW_SDC_FILES)

# Release 1.5's synthesis at 1111 ps is the derivative's netlist too.
COMPACT_NETLIST   := $(SYNTH)/r2c.v

.PHONY: compact-flow-inputs compact-place compact-placed-timing compact-cts compact-cts-timing compact-classes compact-picture

#------------------------------------------------------------------------------
# Layout flow on the derivative's own outline, macros, pins and grid
#------------------------------------------------------------------------------
# As the main flow: the netlist and SDC go in as the flow's synthesis
# results, and a changed hook or setting removes the database of its stage.
COMPACT_ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(R2C_ROOT)/$(COMPACT_CONFIG) WORK_HOME=$(COMPACT_FLOW) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  -o $(COMPACT_RESULTS)/1_2_yosys.v -o $(COMPACT_RESULTS)/1_2_yosys.sdc

COMPACT_STAGE_HOOKS := \
  1_synth.odb:$(subst $(space),$(comma),$(COMPACT_SDC_FILES)) \
  2_1_floorplan.odb:$(subst $(space),$(comma),$(strip $(FLOORPLAN_HOOKS) $(COMPACT_CONFIG) flow/fastroute_compact.tcl)) \
  $(filter-out 1_synth.odb:% 2_1_floorplan.odb:%,$(STAGE_HOOKS))

compact-flow-inputs: $(COMPACT_NETLIST) $(LIBRARY_LISTS)
	mkdir -p $(COMPACT_RESULTS)
	if ! cmp -s $(COMPACT_NETLIST) $(COMPACT_RESULTS)/1_2_yosys.v || ! cmp -s constraints/r2c_flow.sdc $(COMPACT_RESULTS)/1_2_yosys.sdc; then \
	  cp $(COMPACT_NETLIST) $(COMPACT_RESULTS)/1_2_yosys.v; \
	  cp constraints/r2c_flow.sdc $(COMPACT_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(COMPACT_RESULTS)/1_synth.*; \
	fi
	for entry in $(COMPACT_STAGE_HOOKS); do \
	  stage=$${entry%%:*}; hooks=$$(echo $${entry#*:} | tr , ' '); \
	  sha256sum $$hooks > $(COMPACT_RESULTS)/$$stage.sha.new || exit 1; \
	  if cmp -s $(COMPACT_RESULTS)/$$stage.sha.new $(COMPACT_RESULTS)/$$stage.sha; then \
	    rm $(COMPACT_RESULTS)/$$stage.sha.new; \
	  else \
	    [ ! -f $(COMPACT_RESULTS)/$$stage ] || echo "$$stage: hooks or settings changed, stage again"; \
	    rm -f $(COMPACT_RESULTS)/$$stage; [ $$stage != 1_synth.odb ] || rm -f $(COMPACT_RESULTS)/1_synth.odb $(COMPACT_RESULTS)/1_synth.sdc; \
	    mv $(COMPACT_RESULTS)/$$stage.sha.new $(COMPACT_RESULTS)/$$stage.sha; \
	  fi; \
	done

# The main flow's targets take the derivative's folders; its constraints
# are release 1.5's.
COMPACT_VARS = RESULTS=$(COMPACT_RESULTS) REPORTS=$(COMPACT_REPORTS) LOGS=$(COMPACT_LOGS)

compact-place: compact-flow-inputs
	$(COMPACT_ORFS) place
	$(MAKE) --no-print-directory check-floorplan compact-placed-timing $(COMPACT_VARS) R2C_CONFIG=$(COMPACT_CONFIG)

compact-placed-timing: $(LIBRARY_LISTS)
	$(MAKE) --no-print-directory placed-timing $(COMPACT_VARS)
	$(MAKE) --no-print-directory compact-classes COMPACT_STAGE=placed

compact-cts: compact-place
	$(COMPACT_ORFS) cts
	$(MAKE) --no-print-directory compact-cts-timing

# Every report is written before a failed one fails the target.
compact-cts-timing: $(LIBRARY_LISTS)
	status=0; \
	$(MAKE) --no-print-directory -k cts-timing clock-report slvt-count hold-buffers $(COMPACT_VARS) \
	  CHECK_ODB=$(COMPACT_RESULTS)/4_cts.odb || status=1; \
	$(MAKE) --no-print-directory compact-classes COMPACT_STAGE=cts || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Routing, ECO on the routed database, finishing
#------------------------------------------------------------------------------
# As in the main flow: the ECO reads the filled route and takes the place
# of 5_route.odb, which finishing reads.
COMPACT_FINAL := $(COMPACT_FLOW)/final

.PHONY: compact-route compact-eco compact-finish compact-routed-timing

compact-route: compact-flow-inputs
	$(COMPACT_ORFS) route
	$(MAKE) --no-print-directory compact-classes COMPACT_STAGE=grt

$(COMPACT_RESULTS)/5_4_eco.sha: FORCE
	$(call stamp,$(ECO_SCRIPT) flow/layer_rc.tcl flow/config.mk $(COMPACT_CONFIG))

# Hold buffers on setup-critical segments come out first, then the ECO
# repairs what is left.
$(COMPACT_RESULTS)/5_3_hold.sha: FORCE
	$(call stamp,grade/hold_moves.tcl flow/layer_rc.tcl flow/fastroute.tcl flow/config.mk $(COMPACT_CONFIG))

$(COMPACT_RESULTS)/5_3_hold.odb: $(COMPACT_RESULTS)/5_3_fillcell.odb $(COMPACT_RESULTS)/5_3_hold.sha
	R2C_IN=$(COMPACT_RESULTS)/5_3_fillcell.odb R2C_SDC=$(COMPACT_RESULTS)/5_route.sdc R2C_OUT=$@.tmp \
	  R2C_REPORT=$(COMPACT_REPORTS)/hold_moves.txt R2C_REPORTS=$(COMPACT_REPORTS) \
	  R2C_SLOW_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs)" \
	  R2C_FAST_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk fast-libs)" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) grade/hold_moves.tcl > $(COMPACT_LOGS)/5_3_hold.log 2>&1 || { tail -20 $(COMPACT_LOGS)/5_3_hold.log; exit 1; }
	mv $@.tmp $@
	grep -E "^hold_moves:" $(COMPACT_LOGS)/5_3_hold.log

$(COMPACT_RESULTS)/5_4_eco.odb: $(COMPACT_RESULTS)/5_3_hold.odb $(COMPACT_RESULTS)/5_4_eco.sha
	R2C_IN=$(COMPACT_RESULTS)/5_3_hold.odb R2C_SDC=$(COMPACT_RESULTS)/5_route.sdc R2C_OUT=$@.tmp R2C_REPORTS=$(COMPACT_REPORTS) \
	  R2C_SLOW_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs)" \
	  R2C_FAST_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk fast-libs)" \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) $(ECO_SCRIPT) > $(COMPACT_LOGS)/5_4_eco.log 2>&1 || { tail -20 $(COMPACT_LOGS)/5_4_eco.log; exit 1; }
	mv $@.tmp $@
	cp $@ $(COMPACT_RESULTS)/5_route.odb
	grep -E "^eco:" $(COMPACT_LOGS)/5_4_eco.log

compact-eco: compact-route
	$(MAKE) --no-print-directory $(COMPACT_RESULTS)/5_4_eco.odb

compact-finish: compact-eco
	$(COMPACT_ORFS) finish
	mkdir -p $(COMPACT_FINAL)
	cp $(COMPACT_RESULTS)/6_final.def $(COMPACT_FINAL)/r2c.def
	cp $(COMPACT_RESULTS)/6_final.gds $(COMPACT_FINAL)/r2c.gds
	cp $(COMPACT_RESULTS)/6_final.v $(COMPACT_FINAL)/r2c.v
	$(MAKE) --no-print-directory compact-routed-timing

compact-routed-timing: $(LIBRARY_LISTS)
	$(MAKE) --no-print-directory routed-timing $(COMPACT_VARS)
	$(MAKE) --no-print-directory compact-classes COMPACT_STAGE=routed

#------------------------------------------------------------------------------
# Failing endpoints by unit, worst path of each, hold buffers near setup
#------------------------------------------------------------------------------
# COMPACT_STAGE is placed (ideal clocks), cts, grt (wires from global
# routing) or routed (extracted wires, or with COMPACT_SPEF=FILE the wires
# of a sign-off run, for the comparison of the two timings).
COMPACT_STAGE       ?= placed
COMPACT_ODB_placed  := 3_place
COMPACT_ODB_cts     := 4_cts
COMPACT_ODB_grt     := 5_1_grt
COMPACT_ODB_routed  := 6_final

compact-classes: $(LIBRARY_LISTS)
	R2C_ODB=$(COMPACT_RESULTS)/$(COMPACT_ODB_$(COMPACT_STAGE)).odb R2C_REPORT=$(COMPACT_REPORTS)/$(COMPACT_STAGE)_classes.txt \
	  R2C_PROPAGATED=$(if $(filter placed,$(COMPACT_STAGE)),0,1) R2C_EXTRACT=$(if $(filter routed,$(COMPACT_STAGE)),1,0) R2C_GRT=$(if $(filter grt,$(COMPACT_STAGE)),1,0) \
	  R2C_MODE=func $(if $(COMPACT_SPEF),R2C_SPEF=$(COMPACT_SPEF)) \
	  R2C_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs)" \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) grade/path_classes.tcl > $(COMPACT_LOGS)/$(COMPACT_STAGE)_classes.log 2>&1 \
	  || { tail -20 $(COMPACT_LOGS)/$(COMPACT_STAGE)_classes.log; exit 1; }
	grep "^path_classes:" $(COMPACT_LOGS)/$(COMPACT_STAGE)_classes.log

#------------------------------------------------------------------------------
# Pictures of the placed and the routed block
#------------------------------------------------------------------------------
.PHONY: compact-routed-pictures
compact-routed-pictures:
	$(MAKE) --no-print-directory routed-picture FINAL=$(COMPACT_FINAL) REPORTS=$(COMPACT_REPORTS) LOGS=$(COMPACT_LOGS)
	$(MAKE) --no-print-directory cells-picture RESULTS=$(COMPACT_RESULTS) REPORTS=$(COMPACT_REPORTS)

compact-picture:
	R2C_ODB=$(COMPACT_RESULTS)/3_place.odb R2C_BOXES=$(COMPACT_REPORTS)/placed_boxes.txt \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/layout_boxes.tcl > /dev/null
	$(PIN) $(VIEW_EXE) -zz -r scripts/layout_image.py -rd boxes=$(COMPACT_REPORTS)/placed_boxes.txt \
	  -rd image=$(COMPACT_REPORTS)/placed.png

#------------------------------------------------------------------------------
# Cell area and wire demand by strip
#------------------------------------------------------------------------------
# On the derivative's placed (or routed, COMPACT_STAGE=routed) database and
# on release 1.5's in release 1.2's outline, from which the specification
# derives the widths
.PHONY: compact-channels
compact-channels:
	R2C_ODB=$(COMPACT_RESULTS)/$(COMPACT_ODB_$(COMPACT_STAGE)).odb R2C_REPORT=$(COMPACT_REPORTS)/$(COMPACT_STAGE)_channels.txt \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/channel_table.tcl | grep "^channel_table:"
	R2C_ODB=$(RESULTS)/$(COMPACT_ODB_$(COMPACT_STAGE)).odb R2C_REPORT=$(COMPACT_REPORTS)/$(COMPACT_STAGE)_channels_1.5.txt \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/channel_table.tcl | grep "^channel_table:"

# Share of the tracks that the global route's guides take, by tile
.PHONY: compact-congestion-map
compact-congestion-map:
	python3 scripts/congestion_map.py $(COMPACT_RESULTS)/route.guide $(COMPACT_FINAL)/r2c.def \
	  $(COMPACT_REPORTS)/congestion_map.png $(COMPACT_REPORTS)/congestion_map.txt \
	  $$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk lefs | tr ' ' '\n' | grep fakeram)

#==============================================================================
# layout.mk : synthesis and layout of the 1 GHz grade
#==============================================================================

GRADE_SYNTH     := $(GRADE)/synth
GRADE_FLOW      := $(GRADE)/flow
GRADE_RESULTS   := $(GRADE_FLOW)/results/asap7/r2c/base
GRADE_REPORTS   := $(GRADE_FLOW)/reports/asap7/r2c/base
GRADE_LOGS      := $(GRADE_FLOW)/logs/asap7/r2c/base
GRADE_CONFIG    := flow/config_1g.mk
GRADE_SDC_FILES := constraints/r2c_1g_flow.sdc constraints/r2c_1g_common.sdc

.PHONY: grade-synth grade-flow-inputs grade-place grade-placed-timing grade-cts grade-cts-timing grade-classes grade-picture

#------------------------------------------------------------------------------
# Synthesis of the copy at 1000 ps
#------------------------------------------------------------------------------
grade-synth: $(GRADE_SYNTH)/r2c.v

$(GRADE_SYNTH)/inputs.sha: grade-source $(LIBRARY_LISTS) FORCE
	$(call stamp,$(GRADE_SOURCE)/rtl/*.sv $(GRADE_SDC_FILES) tools/synth.tcl tools/tools.mk $(LIBRARY_LISTS))

$(GRADE_SYNTH)/r2c.v: $(GRADE_SYNTH)/inputs.sha
	sed 's|^|$(R2C_ROOT)/|' $(GRADE)/rtl.list > $(GRADE_SYNTH)/files.list
	$(MAKE) --no-print-directory -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs > $(GRADE_SYNTH)/libs.list
	$(MAKE) --no-print-directory -s -f $(LIBRARY_LISTS) -f flow/lists.mk lefs > $(GRADE_SYNTH)/lefs.list
	$(PIN) $(SYNTH_EXE) $(SYNTH_SCRIPT) r2c $(GRADE_SYNTH)/files.list $(GRADE_SYNTH)/libs.list $(GRADE_SYNTH)/lefs.list \
	  constraints/r2c_1g_flow.sdc $@.tmp $(GRADE_SYNTH) $(GRADE_SYNTH)/stages > $(GRADE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(GRADE_SYNTH)/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(GRADE_SYNTH)/synth.log

#------------------------------------------------------------------------------
# Layout flow on release 1.5's floorplan, macro placement, pins and grid
#------------------------------------------------------------------------------
# As the main flow: the netlist and SDC go in as the flow's synthesis
# results, and a changed hook or setting removes the database of its stage.
GRADE_ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(R2C_ROOT)/$(GRADE_CONFIG) WORK_HOME=$(GRADE_FLOW) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  -o $(GRADE_RESULTS)/1_2_yosys.v -o $(GRADE_RESULTS)/1_2_yosys.sdc

GRADE_STAGE_HOOKS := \
  1_synth.odb:$(subst $(space),$(comma),$(GRADE_SDC_FILES)) \
  2_1_floorplan.odb:$(subst $(space),$(comma),$(strip $(FLOORPLAN_HOOKS) $(GRADE_CONFIG) flow/fastroute_1g.tcl)) \
  $(filter-out 1_synth.odb:% 2_1_floorplan.odb:%,$(STAGE_HOOKS))

grade-flow-inputs: $(GRADE_SYNTH)/r2c.v $(LIBRARY_LISTS)
	mkdir -p $(GRADE_RESULTS)
	if ! cmp -s $(GRADE_SYNTH)/r2c.v $(GRADE_RESULTS)/1_2_yosys.v || ! cmp -s constraints/r2c_1g_flow.sdc $(GRADE_RESULTS)/1_2_yosys.sdc; then \
	  cp $(GRADE_SYNTH)/r2c.v $(GRADE_RESULTS)/1_2_yosys.v; \
	  cp constraints/r2c_1g_flow.sdc $(GRADE_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(GRADE_RESULTS)/1_synth.*; \
	fi
	for entry in $(GRADE_STAGE_HOOKS); do \
	  stage=$${entry%%:*}; hooks=$$(echo $${entry#*:} | tr , ' '); \
	  sha256sum $$hooks > $(GRADE_RESULTS)/$$stage.sha.new || exit 1; \
	  if cmp -s $(GRADE_RESULTS)/$$stage.sha.new $(GRADE_RESULTS)/$$stage.sha; then \
	    rm $(GRADE_RESULTS)/$$stage.sha.new; \
	  else \
	    [ ! -f $(GRADE_RESULTS)/$$stage ] || echo "$$stage: hooks or settings changed, stage again"; \
	    rm -f $(GRADE_RESULTS)/$$stage; [ $$stage != 1_synth.odb ] || rm -f $(GRADE_RESULTS)/1_synth.odb $(GRADE_RESULTS)/1_synth.sdc; \
	    mv $(GRADE_RESULTS)/$$stage.sha.new $(GRADE_RESULTS)/$$stage.sha; \
	  fi; \
	done

# The main flow's targets take the grade's folders and its func SDC
# (R2C_MODE picks constraints/r2c_1g_func.sdc).
GRADE_VARS = RESULTS=$(GRADE_RESULTS) REPORTS=$(GRADE_REPORTS) LOGS=$(GRADE_LOGS) R2C_MODE=1g_func

grade-place: grade-flow-inputs
	$(GRADE_ORFS) place
	$(MAKE) --no-print-directory check-floorplan grade-placed-timing $(GRADE_VARS)

grade-placed-timing: $(LIBRARY_LISTS)
	$(MAKE) --no-print-directory placed-timing $(GRADE_VARS)
	$(MAKE) --no-print-directory grade-classes GRADE_STAGE=placed

grade-cts: grade-place
	$(GRADE_ORFS) cts
	$(MAKE) --no-print-directory grade-cts-timing

# The clock report reads the grade's func SDC. Every report is written
# before a failed one fails the target.
grade-cts-timing: $(LIBRARY_LISTS)
	status=0; \
	$(MAKE) --no-print-directory -k cts-timing clock-report slvt-count hold-buffers $(GRADE_VARS) \
	  CHECK_ODB=$(GRADE_RESULTS)/4_cts.odb CLOCK_SDC=constraints/r2c_1g_func.sdc || status=1; \
	$(MAKE) --no-print-directory grade-classes GRADE_STAGE=cts || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Routing, ECO on the routed database, finishing
#------------------------------------------------------------------------------
# As in the main flow: the ECO reads the filled route and takes the place
# of 5_route.odb, which finishing reads.
GRADE_FINAL := $(GRADE_FLOW)/final

.PHONY: grade-route grade-eco grade-finish grade-routed-timing

grade-route: grade-flow-inputs
	$(GRADE_ORFS) route
	$(MAKE) --no-print-directory grade-classes GRADE_STAGE=grt

$(GRADE_RESULTS)/5_4_eco.sha: FORCE
	$(call stamp,$(ECO_SCRIPT) flow/layer_rc.tcl flow/config.mk $(GRADE_CONFIG))

# Hold buffers on setup-critical segments come out first, then the ECO
# repairs what is left.
$(GRADE_RESULTS)/5_3_hold.sha: FORCE
	$(call stamp,grade/hold_moves.tcl flow/layer_rc.tcl flow/fastroute.tcl flow/fastroute_1g.tcl flow/config.mk $(GRADE_CONFIG))

$(GRADE_RESULTS)/5_3_hold.odb: $(GRADE_RESULTS)/5_3_fillcell.odb $(GRADE_RESULTS)/5_3_hold.sha
	R2C_IN=$(GRADE_RESULTS)/5_3_fillcell.odb R2C_SDC=$(GRADE_RESULTS)/5_route.sdc R2C_OUT=$@.tmp \
	  R2C_REPORT=$(GRADE_REPORTS)/hold_moves.txt R2C_REPORTS=$(GRADE_REPORTS) \
	  R2C_SLOW_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs)" \
	  R2C_FAST_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk fast-libs)" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) grade/hold_moves.tcl > $(GRADE_LOGS)/5_3_hold.log 2>&1 || { tail -20 $(GRADE_LOGS)/5_3_hold.log; exit 1; }
	mv $@.tmp $@
	grep -E "^hold_moves:" $(GRADE_LOGS)/5_3_hold.log

$(GRADE_RESULTS)/5_4_eco.odb: $(GRADE_RESULTS)/5_3_hold.odb $(GRADE_RESULTS)/5_4_eco.sha
	R2C_IN=$(GRADE_RESULTS)/5_3_hold.odb R2C_SDC=$(GRADE_RESULTS)/5_route.sdc R2C_OUT=$@.tmp R2C_REPORTS=$(GRADE_REPORTS) \
	  R2C_SLOW_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs)" \
	  R2C_FAST_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk fast-libs)" \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) $(ECO_SCRIPT) > $(GRADE_LOGS)/5_4_eco.log 2>&1 || { tail -20 $(GRADE_LOGS)/5_4_eco.log; exit 1; }
	mv $@.tmp $@
	cp $@ $(GRADE_RESULTS)/5_route.odb
	grep -E "^eco:" $(GRADE_LOGS)/5_4_eco.log

grade-eco: grade-route
	$(MAKE) --no-print-directory $(GRADE_RESULTS)/5_4_eco.odb

grade-finish: grade-eco
	$(GRADE_ORFS) finish
	mkdir -p $(GRADE_FINAL)
	cp $(GRADE_RESULTS)/6_final.def $(GRADE_FINAL)/r2c.def
	cp $(GRADE_RESULTS)/6_final.gds $(GRADE_FINAL)/r2c.gds
	cp $(GRADE_RESULTS)/6_final.v $(GRADE_FINAL)/r2c.v
	$(MAKE) --no-print-directory grade-routed-timing

grade-routed-timing: $(LIBRARY_LISTS)
	$(MAKE) --no-print-directory routed-timing $(GRADE_VARS)
	$(MAKE) --no-print-directory grade-classes GRADE_STAGE=routed

#------------------------------------------------------------------------------
# Failing endpoints by unit, worst path of each, hold buffers near setup
#------------------------------------------------------------------------------
# GRADE_STAGE is placed (ideal clocks), cts, grt (wires from global
# routing) or routed (extracted wires).
GRADE_STAGE       ?= placed
GRADE_ODB_placed  := 3_place
GRADE_ODB_cts     := 4_cts
GRADE_ODB_grt     := 5_1_grt
GRADE_ODB_routed  := 6_final

grade-classes: $(LIBRARY_LISTS)
	R2C_ODB=$(GRADE_RESULTS)/$(GRADE_ODB_$(GRADE_STAGE)).odb R2C_REPORT=$(GRADE_REPORTS)/$(GRADE_STAGE)_classes.txt \
	  R2C_PROPAGATED=$(if $(filter placed,$(GRADE_STAGE)),0,1) R2C_EXTRACT=$(if $(filter routed,$(GRADE_STAGE)),1,0) R2C_GRT=$(if $(filter grt,$(GRADE_STAGE)),1,0) \
	  R2C_MODE=1g_func \
	  R2C_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs)" \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) grade/path_classes.tcl > $(GRADE_LOGS)/$(GRADE_STAGE)_classes.log 2>&1 \
	  || { tail -20 $(GRADE_LOGS)/$(GRADE_STAGE)_classes.log; exit 1; }
	grep "^path_classes:" $(GRADE_LOGS)/$(GRADE_STAGE)_classes.log

# Release 1.5's own databases (placed, tree, routed) timed at 1000 ps, as
# the figures that the grade's are set against
GRADE_RELEASE := $(GRADE)/release_1.5

.PHONY: grade-release-classes
grade-release-classes: grade-start $(LIBRARY_LISTS)
	mkdir -p $(GRADE_RELEASE)
	for stage in placed cts routed; do \
	  $(MAKE) --no-print-directory grade-classes GRADE_STAGE=$$stage GRADE_RESULTS=$(RESULTS) \
	    GRADE_REPORTS=$(GRADE_RELEASE) GRADE_LOGS=$(GRADE_RELEASE) || exit 1; \
	done

#------------------------------------------------------------------------------
# Pictures of the placed and the routed block
#------------------------------------------------------------------------------
.PHONY: grade-routed-pictures
grade-routed-pictures:
	$(MAKE) --no-print-directory routed-picture FINAL=$(GRADE_FINAL) REPORTS=$(GRADE_REPORTS) LOGS=$(GRADE_LOGS)
	$(MAKE) --no-print-directory cells-picture RESULTS=$(GRADE_RESULTS) REPORTS=$(GRADE_REPORTS)

grade-picture:
	R2C_ODB=$(GRADE_RESULTS)/3_place.odb R2C_BOXES=$(GRADE_REPORTS)/placed_boxes.txt \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/layout_boxes.tcl > /dev/null
	$(PIN) $(VIEW_EXE) -zz -r scripts/layout_image.py -rd boxes=$(GRADE_REPORTS)/placed_boxes.txt \
	  -rd image=$(GRADE_REPORTS)/placed.png

#==============================================================================
# Makefile : r2c build, from RTL to GDS and sign-off
#==============================================================================
# Every tool runs on 8 threads pinned to cpus 0-7; results go under build/.

R2C_ROOT := $(CURDIR)
export R2C_ROOT

THREADS  := 8
CPUS     := 0-7
PIN      := taskset -c $(CPUS)

include tools/tools.mk

BUILD    := $(R2C_ROOT)/build
SYNTH    := $(BUILD)/synth
FLOW     := $(BUILD)/flow
RESULTS  := $(FLOW)/results/asap7/r2c/base
REPORTS  := $(FLOW)/reports/asap7/r2c/base
LOGS     := $(FLOW)/logs/asap7/r2c/base

#------------------------------------------------------------------------------
# Sources: design.json's file list once it exists, else every file in rtl/
#------------------------------------------------------------------------------
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif

FLOW_SDC_FILES := constraints/r2c_flow.sdc constraints/r2c_common.sdc

#------------------------------------------------------------------------------
# Values that every release's own checks hold
#------------------------------------------------------------------------------
# REVISION of rtl/ (full-layer revision 1.5, metal revision 0), and the value
# read with metal revision bit 0 flipped, a bad input of the checks
REVISION         := 5232_1500
METAL_REVISION   := 0x00
FLIPPED_REVISION := 52321501

# Release 1.2's pin order and abstract. Releases 1.5 and 1.6 keep both,
# release 1.7 the order of the pins along each edge. They are read from the
# commit, not the work tree, so that views copied in by views-update cannot
# stand in for them.
PIN_ORDER_REFERENCE := views/r2c_pin_order.csv
LEF_REFERENCE       := views/r2c.lef
REFERENCE_COMMIT    ?= HEAD
committed_copy       = git show $(REFERENCE_COMMIT):$(1) > $(2)

.PHONY: all synth floorplan place cts route eco finish signoff-1.5 signoff-1.6 signoff-1.7 release-layouts release-checks release-signoff final-checks spares-check spares-check-bad utilization hold-buffers routed-picture cells-picture routed-timing views signoff ci-flow clock-report slvt-count check-floorplan placed-timing cts-timing picture clean-flow clean
all: finish

#------------------------------------------------------------------------------
# Libraries without SLVT
#------------------------------------------------------------------------------
LIBRARY_LISTS := $(FLOW)/libraries.mk

$(LIBRARY_LISTS): flow/library_lists.tcl
	mkdir -p $(FLOW)
	tclsh flow/library_lists.tcl $@

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------
# A stamp holds the hashes of a step's inputs and is rewritten only when
# they change, so that steps follow content, not file dates. A fresh
# checkout has no stamps and builds everything. Only file names are kept
# beside the hashes, so that another build folder gives the same stamp.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sed 's|  .*/|  |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
synth: $(SYNTH)/r2c.v

SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SDC_FILES) tools/synth.tcl tools/tools.mk

$(SYNTH)/inputs.sha: $(LIBRARY_LISTS) FORCE
	$(call stamp,$(SYNTH_INPUTS) $(LIBRARY_LISTS))

$(SYNTH)/r2c.v: $(SYNTH)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL: rtl/ is empty and design.json is missing"; exit 1; }
	mkdir -p $(SYNTH)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH)/files.list
	$(MAKE) --no-print-directory -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs > $(SYNTH)/libs.list
	$(MAKE) --no-print-directory -s -f $(LIBRARY_LISTS) -f flow/lists.mk lefs > $(SYNTH)/lefs.list
	$(PIN) $(SYNTH_EXE) $(SYNTH_SCRIPT) r2c $(SYNTH)/files.list $(SYNTH)/libs.list $(SYNTH)/lefs.list \
	  constraints/r2c_flow.sdc $@.tmp $(SYNTH) $(SYNTH)/stages > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(SYNTH)/synth.log

#------------------------------------------------------------------------------
# Layout flow (ORFS)
#------------------------------------------------------------------------------
# The netlist and SDC go in as the flow's synthesis results, which make -o
# keeps it from rebuilding; a new netlist removes the database made from the
# old one. Each stage below has a stamp of its hooks and settings beside its
# database, and a changed stamp removes that database, so the flow starts
# again from there.
ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(R2C_ROOT)/flow/config.mk WORK_HOME=$(FLOW) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_HOOKS := flow/config.mk flow/library_lists.tcl flow/layer_rc.tcl flow/pre_floorplan.tcl flow/floorplan_outline.tcl \
  flow/floorplan.tcl flow/scan_swap.tcl flow/scan_common.tcl flow/pins.tcl flow/fastroute.tcl
comma := ,
space := $(subst ,, )
STAGE_HOOKS := \
  1_synth.odb:$(subst $(space),$(comma),$(FLOW_SDC_FILES)) \
  2_1_floorplan.odb:$(subst $(space),$(comma),$(strip $(FLOORPLAN_HOOKS))) \
  2_2_floorplan_macro.odb:flow/macro_place.tcl \
  2_3_floorplan_tapcell.odb:flow/spare_cells.tcl,flow/spare_plan.tcl \
  2_4_floorplan_pdn.odb:flow/pdn.tcl \
  3_3_place_gp.odb:flow/post_global_place.tcl,flow/scan_stitch.tcl,flow/scan_enable_tree.tcl,flow/port_buffers.tcl,flow/check_placed.tcl \
  4_1_cts.odb:flow/pre_cts.tcl,flow/post_cts.tcl,flow/sram_clocks.tcl,flow/scan_order.tcl,tools/tools.mk \
  5_1_grt.odb:flow/pre_global_route.tcl,flow/global_route.tcl \
  5_2_route.odb:flow/detail_route.tcl

.PHONY: flow-inputs
flow-inputs: $(SYNTH)/r2c.v $(LIBRARY_LISTS)
	mkdir -p $(RESULTS)
	if ! cmp -s $(SYNTH)/r2c.v $(RESULTS)/1_2_yosys.v || ! cmp -s constraints/r2c_flow.sdc $(RESULTS)/1_2_yosys.sdc; then \
	  cp $(SYNTH)/r2c.v $(RESULTS)/1_2_yosys.v; \
	  cp constraints/r2c_flow.sdc $(RESULTS)/1_2_yosys.sdc; \
	  rm -f $(RESULTS)/1_synth.*; \
	fi
	for entry in $(STAGE_HOOKS); do \
	  stage=$${entry%%:*}; hooks=$$(echo $${entry#*:} | tr , ' '); \
	  sha256sum $$hooks > $(RESULTS)/$$stage.sha.new || exit 1; \
	  if cmp -s $(RESULTS)/$$stage.sha.new $(RESULTS)/$$stage.sha; then \
	    rm $(RESULTS)/$$stage.sha.new; \
	  else \
	    [ ! -f $(RESULTS)/$$stage ] || echo "$$stage: hooks or settings changed, stage again"; \
	    rm -f $(RESULTS)/$$stage; [ $$stage != 1_synth.odb ] || rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc; \
	    mv $(RESULTS)/$$stage.sha.new $(RESULTS)/$$stage.sha; \
	  fi; \
	done

floorplan: flow-inputs
	$(ORFS) floorplan

place: flow-inputs
	$(ORFS) place
	$(MAKE) --no-print-directory check-floorplan placed-timing

placed-timing: $(LIBRARY_LISTS)
	R2C_ODB=$(RESULTS)/3_place.odb R2C_REPORT=$(REPORTS)/placed_timing.txt \
	  R2C_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs)" \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/timing_report.tcl > $(LOGS)/placed_timing.log
	head -4 $(REPORTS)/placed_timing.txt

cts-timing: $(LIBRARY_LISTS)
	R2C_ODB=$(RESULTS)/4_cts.odb R2C_REPORT=$(REPORTS)/cts_timing.txt R2C_PROPAGATED=1 \
	  R2C_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs)" \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/timing_report.tcl > $(LOGS)/cts_timing.log
	R2C_ODB=$(RESULTS)/4_cts.odb R2C_REPORT=$(REPORTS)/cts_timing_ff.txt R2C_PROPAGATED=1 R2C_CORNER=FF \
	  R2C_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk fast-libs)" \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/timing_report.tcl > $(LOGS)/cts_timing_ff.log
	head -4 $(REPORTS)/cts_timing.txt
	head -4 $(REPORTS)/cts_timing_ff.txt

routed-timing: $(LIBRARY_LISTS)
	for corner in SS:slow FF:fast; do \
	  R2C_ODB=$(RESULTS)/6_final.odb R2C_REPORT=$(REPORTS)/routed_timing_$${corner%%:*}.txt R2C_PROPAGATED=1 R2C_EXTRACT=1 \
	    R2C_CORNER=$${corner%%:*} R2C_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk $${corner#*:}-libs)" \
	    $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/timing_report.tcl > $(LOGS)/routed_timing_$${corner%%:*}.log || exit 1; \
	  head -4 $(REPORTS)/routed_timing_$${corner%%:*}.txt; \
	done

picture:
	R2C_ODB=$(RESULTS)/3_place.odb R2C_BOXES=$(REPORTS)/placed_boxes.txt $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/layout_boxes.tcl > /dev/null
	$(VIEW_EXE) -zz -r scripts/layout_image.py -rd boxes=$(REPORTS)/placed_boxes.txt -rd image=$(REPORTS)/placed.png

cts: flow-inputs
	$(ORFS) cts
	$(MAKE) --no-print-directory -k cts-timing clock-report slvt-count

#------------------------------------------------------------------------------
# Routing, ECO and finishing
#------------------------------------------------------------------------------
route: flow-inputs
	$(ORFS) route

# The ECO reads the filled route and its result takes the place of
# 5_route.odb, which finishing reads. Being newer than the fill it was
# copied from, the flow keeps it until the route is made again.
$(RESULTS)/5_4_eco.sha: FORCE
	$(call stamp,$(ECO_SCRIPT) flow/layer_rc.tcl flow/config.mk)

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_4_eco.sha
	R2C_IN=$(RESULTS)/5_3_fillcell.odb R2C_SDC=$(RESULTS)/5_route.sdc R2C_OUT=$@.tmp R2C_REPORTS=$(REPORTS) \
	  R2C_SLOW_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs)" \
	  R2C_FAST_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk fast-libs)" \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) $(ECO_SCRIPT) > $(LOGS)/5_4_eco.log 2>&1 || { tail -20 $(LOGS)/5_4_eco.log; exit 1; }
	mv $@.tmp $@
	cp $@ $(RESULTS)/5_route.odb
	grep -E "^eco:" $(LOGS)/5_4_eco.log

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb

FINAL := $(FLOW)/final

finish: eco
	$(ORFS) finish
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/r2c.def
	cp $(RESULTS)/6_final.gds $(FINAL)/r2c.gds
	cp $(RESULTS)/6_final.v $(FINAL)/r2c.v

#------------------------------------------------------------------------------
# Own checks
#------------------------------------------------------------------------------
# The SRAM gates' SE is scan_en ORed with sram_clock_on, which test_mode
# masks, so the check holds them to that instead of scan_en alone.
check-floorplan:
	R2C_ODB=$(RESULTS)/3_3_place_gp.odb R2C_MASKED_GATES=sram $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_floorplan.tcl

# The database under check: the tree by default, the routed block with
# extracted wires from final-checks.
CHECK_ODB     ?= $(RESULTS)/4_cts.odb
CHECK_EXTRACT ?= 0
CLOCK_REPORT  ?= $(REPORTS)/clock_report.txt
CLOCK_SDC     ?= constraints/r2c_func.sdc

clock-report: $(LIBRARY_LISTS)
	rm -f $(CLOCK_REPORT)
	status=0; \
	for corner in SS:slow FF:fast; do \
	  R2C_ODB=$(CHECK_ODB) R2C_REPORT=$(CLOCK_REPORT) R2C_CORNER=$${corner%%:*} R2C_EXTRACT=$(CHECK_EXTRACT) R2C_SDC=$(CLOCK_SDC) \
	    R2C_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk $${corner#*:}-libs)" \
	    $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/clock_report.tcl > $(LOGS)/clock_report_$${corner%%:*}.log || status=1; \
	done; \
	grep -E "insertion|row bank|PASS|FAIL" $(CLOCK_REPORT); exit $$status

slvt-count:
	R2C_ODB=$(CHECK_ODB) $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/slvt_count.tcl

utilization:
	R2C_ODB=$(CHECK_ODB) $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/utilization.tcl

hold-buffers:
	R2C_ODB=$(CHECK_ODB) $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/hold_buffers.tcl | grep "^hold_buffers:"

final-checks: $(LIBRARY_LISTS)
	$(MAKE) --no-print-directory -k check-floorplan clock-report slvt-count utilization hold-buffers routed-timing own-checks \
	  spares-check CHECK_ODB=$(RESULTS)/6_final.odb CHECK_EXTRACT=1 CLOCK_REPORT=$(REPORTS)/final_clock_report.txt

# Spare clusters against flow/spare_plan.tcl and the metal revision pairs,
# on the final database
SPARES_ODB ?= $(RESULTS)/6_final.odb
SPARES_BAD := $(BUILD)/checks/spares_bad

spares-check:
	R2C_ODB=$(SPARES_ODB) $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_spares.tcl

# Each bad case must fail the check with the faults listed after its name.
spares-check-bad:
	@rm -rf $(SPARES_BAD); mkdir -p $(SPARES_BAD)
	@status=0; \
	for case in "check_spares_bad|cluster c0r3: 2 NAND2x1_ASAP7_75t_R, planned 3|cluster c1r2: centre .* from its planned place|reach: .* from cluster c1r" \
	    "check_pairs_bad|metal revision bit 3: no u_tie_high|metal revision bit 5: .*u_tie_high does not abut the buffer|6 of 8 metal revision pairs whole, metal revision 0x40"; do \
	  name=$${case%%|*}; \
	  R2C_ODB=$(SPARES_ODB) R2C_CASE=tests/cases/$$name.tcl $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_spares.tcl \
	    > $(SPARES_BAD)/$$name.log 2>&1 && { echo "spares-check-bad: $$name passed the check"; status=1; }; \
	  grep -q "^check_spares: FAIL" $(SPARES_BAD)/$$name.log || { echo "spares-check-bad: $$name gave no fault"; status=1; }; \
	  rest=$${case#*|}; \
	  while [ -n "$$rest" ]; do \
	    expected=$${rest%%|*}; [ "$$rest" = "$$expected" ] && rest="" || rest=$${rest#*|}; \
	    grep -Eq "$$expected" $(SPARES_BAD)/$$name.log || { echo "spares-check-bad: $$name, not reported: $$expected"; status=1; }; \
	  done; \
	  grep -E "^check_spares: (FAIL|[0-9]+ faults|[0-9]+ of)" $(SPARES_BAD)/$$name.log | sed "s/^/$$name: /"; \
	done; \
	echo "spares-check-bad: $$([ $$status = 0 ] && echo PASS, the check failed on every fault || echo FAIL)"; \
	exit $$status

routed-picture: $(LIBRARY_LISTS)
	R2C_DEF=$(FINAL)/r2c.def R2C_IMAGE=$(REPORTS)/routed.png QT_QPA_PLATFORM=offscreen \
	  R2C_LEFS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk lefs)" \
	  $(PIN) $(IMAGE_EXE) -no_init -exit scripts/routed_image.tcl > $(LOGS)/routed_image.log 2>&1

# The routed block's cells without wires or supply mesh: macros, placement
# and clock gates
cells-picture:
	R2C_ODB=$(RESULTS)/6_final.odb R2C_BOXES=$(REPORTS)/routed_boxes.txt $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/layout_boxes.tcl > /dev/null
	$(VIEW_EXE) -zz -r scripts/layout_image.py -rd boxes=$(REPORTS)/routed_boxes.txt -rd image=$(REPORTS)/routed_cells.png

#------------------------------------------------------------------------------
# Hand-off views, each in a session of its own
#------------------------------------------------------------------------------
include scripts/views.mk
include scripts/power.mk

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
# make signoff signs off every current release in one run, each a full
# layout of rtl/: 1.5 (the main flow), 1.6 (the 1 GHz grade) and 1.7 (the
# compact derivative). Synthesis runs first, as 1.5 and 1.7 share it, then
# the layouts are built in two streams side by side, each flow on THREADS
# threads so that its results repeat. Then the sign-off command runs on
# the releases one after another, while the releases' own checks run on
# SIDE_CPUS, and the power checks follow, as they read the sign-off runs'
# activity.
# Each release gets its own verdict, and the run one overall. make
# signoff-1.5, signoff-1.6 and signoff-1.7 sign off one release each.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from a whole run.
SIGNOFF_FLAGS ?=
SIDE_CPUS     ?= 8-14
RELEASE_LOGS  := $(BUILD)/release

# The layouts. The second stream takes the netlist as made (-o), so that
# neither stream stamps or runs synthesis while the other reads it.
release-layouts: $(LIBRARY_LISTS)
	@mkdir -p $(RELEASE_LOGS)
	@$(MAKE) --no-print-directory synth > $(RELEASE_LOGS)/synth.log 2>&1 \
	  || { echo "release-layouts: synthesis failed, see $(RELEASE_LOGS)/synth.log"; exit 1; }
	@status=0; \
	{ $(MAKE) --no-print-directory finish views grade-finish grade-views; } > $(RELEASE_LOGS)/layouts_1.5_1.6.log 2>&1 & first=$$!; \
	{ $(MAKE) --no-print-directory -o $(SYNTH)/r2c.v compact-finish compact-views compact-picture compact-routed-pictures \
	    CPUS=$(SIDE_CPUS) CHECK_CPUS=$(SIDE_CPUS); } > $(RELEASE_LOGS)/layouts_1.7.log 2>&1 & second=$$!; \
	wait $$first || { status=1; echo "release-layouts: releases 1.5 and 1.6 failed, see $(RELEASE_LOGS)/layouts_1.5_1.6.log"; }; \
	wait $$second || { status=1; echo "release-layouts: release 1.7 failed, see $(RELEASE_LOGS)/layouts_1.7.log"; }; \
	[ $$status = 0 ] || exit 1; \
	$(MAKE) --no-print-directory grade-start compact-start cases-built > $(RELEASE_LOGS)/starts.log 2>&1 \
	  || { echo "release-layouts: the starts of 1.6 and 1.7 failed, see $(RELEASE_LOGS)/starts.log"; exit 1; }; \
	grep -h -E "start: the DEF|^eco: |^hold_moves: [0-9]|global_route: [0-9]|^path_classes: setup" \
	  $(RELEASE_LOGS)/layouts_*.log $(RELEASE_LOGS)/starts.log

# The own checks of each release, one after another on SIDE_CPUS
RELEASE_CHECK_VARS = CPUS=$(SIDE_CPUS) CHECK_CPUS=$(SIDE_CPUS)

release-checks:
	@status=0; \
	$(MAKE) --no-print-directory compact-final-checks $(RELEASE_CHECK_VARS) > $(RELEASE_LOGS)/checks_1.7.txt 2>&1 || status=1; \
	$(MAKE) --no-print-directory grade-final-checks $(RELEASE_CHECK_VARS) > $(RELEASE_LOGS)/checks_1.6.txt 2>&1 || status=1; \
	$(MAKE) --no-print-directory base-final-checks $(RELEASE_CHECK_VARS) > $(RELEASE_LOGS)/checks_1.5.txt 2>&1 || status=1; \
	exit $$status

# Sign-off of the releases one after another, each run with SIGNOFF_JOBS
# jobs on SIGNOFF_CPUS. Three runs side by side ran out of memory in run r34
# and two of them were killed: each run's own process holds 9 to 11 GB, a
# job of its timing checks about 2.7 GB and one of its routing check up to
# 8 GB. The power checks of a release read its sign-off run's activity, so
# they start when that run ends, on POWER_CPUS beside the next run.
SIGNOFF_JOBS  ?= 11
SIGNOFF_CPUS  ?= 0-10
POWER_CPUS    ?= 11-14
SIGNOFF_ORDER ?= 1.7:r2c_compact:compact 1.6:r2c_1g:grade 1.5:r2c:base

release-signoff:
	@status=0; powers=""; \
	for release in $(SIGNOFF_ORDER); do \
	  name=$${release%%:*}; rest=$${release#*:}; config=$${rest%%:*}; kind=$${rest#*:}; \
	  taskset -c $(SIGNOFF_CPUS) signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(RELEASE_LOGS)/signoff_$$name.txt 2>&1 || status=1; \
	  $(MAKE) --no-print-directory $$kind-power CPUS=$(POWER_CPUS) THREADS=4 > $(RELEASE_LOGS)/power_$$name.txt 2>&1 & powers="$$powers $$!"; \
	done; \
	for run in $$powers; do wait $$run || status=1; done; \
	exit $$status

signoff:
	@$(MAKE) --no-print-directory release-layouts || { echo "releases: FAIL, a layout was not built"; exit 1; }
	@$(MAKE) --no-print-directory release-checks & checks=$$!; \
	signoffs=0; $(MAKE) --no-print-directory release-signoff || signoffs=1; \
	wait $$checks; \
	overall=PASS; \
	for release in 1.7:compact 1.6:grade 1.5:base; do \
	  name=$${release%%:*}; kind=$${release#*:}; checks=PASS; \
	  grep -Eq "^$$kind-final-checks: PASS" $(RELEASE_LOGS)/checks_$$name.txt || checks=FAIL; \
	  grep -Eq "^power-breakdown-bad: PASS" $(RELEASE_LOGS)/power_$$name.txt || checks=FAIL; \
	  grep -Eq "^power with sram_clock_on at 1: [0-9]|^sram_clock_on at 1: power [0-9]" $(RELEASE_LOGS)/power_$$name.txt || checks=FAIL; \
	  grep -Eq "^$$kind-power: PASS" $(RELEASE_LOGS)/power_$$name.txt || checks=FAIL; \
	  verdict=$$(grep -E "^SIGNOFF " $(RELEASE_LOGS)/signoff_$$name.txt | tail -1); \
	  grep -Eq "^SIGNOFF PASS" $(RELEASE_LOGS)/signoff_$$name.txt || overall=FAIL; \
	  [ $$checks = PASS ] || overall=FAIL; \
	  echo "release $$name: own checks $$checks; $${verdict:-SIGNOFF no verdict}"; \
	  grep -hE "^[a-z-]*final-checks: |core_clk: insertion|sram_clock_on at [01]: power|^power with sram_clock_on at 1|^power_breakdown: Table total" \
	    $(RELEASE_LOGS)/checks_$$name.txt $(RELEASE_LOGS)/power_$$name.txt | sed "s/^/  /"; \
	done; \
	echo "releases: $$overall"; \
	[ $$overall = PASS ] && [ $$signoffs = 0 ]

# Release 1.5 alone
signoff-1.5: finish
	$(MAKE) --no-print-directory views cases-built
	mkdir -p $(RELEASE_LOGS)
	checks=0; $(MAKE) --no-print-directory base-final-checks > $(RELEASE_LOGS)/checks_1.5.txt 2>&1 || checks=1; \
	grep -E "^base-[a-z-]*: (PASS|FAIL)|core_clk: insertion" $(RELEASE_LOGS)/checks_1.5.txt; \
	verdict=0; $(PIN) signoff run signoff/r2c.toml -j $(THREADS) $(SIGNOFF_FLAGS) || verdict=1; \
	$(MAKE) --no-print-directory base-power > $(RELEASE_LOGS)/power_1.5.txt 2>&1 || checks=1; \
	grep -E "^power-breakdown-bad:|^power_breakdown: (FAIL|Table total|SRAMs|Flops|Clock tree|Hold|Combinational)|sram_clock_on at 1|^base-power:" \
	  $(RELEASE_LOGS)/power_1.5.txt; \
	echo "own checks: $$([ $$checks = 0 ] && echo PASS || echo FAIL)"; \
	[ $$checks = 0 ] && [ $$verdict = 0 ]

# Release 1.6 alone, after release 1.5's layout for its start
signoff-1.6: finish
	$(MAKE) --no-print-directory grade-start grade-finish grade-views cases-built
	mkdir -p $(RELEASE_LOGS)
	checks=0; $(MAKE) --no-print-directory grade-final-checks > $(RELEASE_LOGS)/checks_1.6.txt 2>&1 || checks=1; \
	grep -E "^grade-[a-z-]*: (PASS|FAIL)|core_clk: insertion" $(RELEASE_LOGS)/checks_1.6.txt; \
	verdict=0; $(PIN) signoff run signoff/r2c_1g.toml -j $(THREADS) $(SIGNOFF_FLAGS) || verdict=1; \
	$(MAKE) --no-print-directory grade-power > $(RELEASE_LOGS)/power_1.6.txt 2>&1 || checks=1; \
	grep -E "^power-breakdown-bad:|^power_breakdown: (FAIL|Table total|SRAMs|Flops|Clock tree|Hold|Combinational)|sram_clock_on at 1|^grade-power:" \
	  $(RELEASE_LOGS)/power_1.6.txt; \
	echo "own checks: $$([ $$checks = 0 ] && echo PASS || echo FAIL)"; \
	[ $$checks = 0 ] && [ $$verdict = 0 ]

# Release 1.7 alone, after release 1.5's layout for its start
signoff-1.7: finish
	$(MAKE) --no-print-directory compact-start compact-finish compact-views cases-built
	mkdir -p $(RELEASE_LOGS)
	checks=0; $(MAKE) --no-print-directory compact-final-checks > $(RELEASE_LOGS)/checks_1.7.txt 2>&1 || checks=1; \
	grep -E "^compact-[a-z-]*: (PASS|FAIL)|core_clk: insertion" $(RELEASE_LOGS)/checks_1.7.txt; \
	verdict=0; $(PIN) signoff run signoff/r2c_compact.toml -j $(THREADS) $(SIGNOFF_FLAGS) || verdict=1; \
	$(MAKE) --no-print-directory compact-power > $(RELEASE_LOGS)/power_1.7.txt 2>&1 || checks=1; \
	grep -E "^power-breakdown-bad:|^power_breakdown: (FAIL|Table total)|sram_clock_on at 1|^compact-power:" $(RELEASE_LOGS)/power_1.7.txt; \
	echo "own checks: $$([ $$checks = 0 ] && echo PASS || echo FAIL)"; \
	[ $$checks = 0 ] && [ $$verdict = 0 ]

ci-flow: place

clean-flow:
	rm -rf $(FLOW)/results $(FLOW)/logs $(FLOW)/reports $(FLOW)/objects

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow

#==============================================================================
# Simulation, model and bench targets
#==============================================================================
include model/model.mk

.PHONY: bench bench-random-start placed-def early equivalence proofs ci unit-skew

# Every run of the testbench in the simulator that sign-off uses
bench:
	bash tb/run.sh verilator

# Every run of the testbench from a random two-state start of the RTL, in
# the four-state simulator
SEED ?= 5
bench-random-start:
	SIM_FLAGS="$(RANDOM_START_FLAGS)" bash tb/run.sh four-state

# The placed design as DEF, for the early sign-off run
PLACED_DEF := $(FLOW)/placed/r2c.def

placed-def:
	mkdir -p $(dir $(PLACED_DEF))
	R2C_ODB=$(RESULTS)/3_place.odb R2C_DEF=$(PLACED_DEF) $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/write_def.tcl > $(FLOW)/placed/write_def.log

early: placed-def
	signoff run signoff/r2c.toml --early $(PLACED_DEF)

# The placed netlist against the RTL, with the hints of its synthesis
equivalence:
	R2C_CPUS=$(CPUS) R2C_THREADS=$(THREADS) bash tools/equivalence.sh $(RESULTS)/3_place.odb \
	  $(SYNTH)/stages $(SYNTH)/libs.list $(BUILD)/equivalence

# The proofs that mutants of the sign-off draw change no output
proofs:
	$(PIN) bash tests/proofs/run.sh $(BUILD)/proofs

# The checks of every landing
ci:
	bash scripts/ci.sh

# The AHB unit under reset skew: two copies whose reset falls just before and
# just after the launch or acknowledge edge must hold the same transfer
unit-skew:
	$(PIN) bash tests/unit/run_ahb_skew.sh

include scripts/checks.mk
include scripts/capture.mk
include scripts/base_checks.mk
include grade/grade.mk
include compact/compact.mk

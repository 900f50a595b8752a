#==============================================================================
# Makefile : r2c build, from RTL to a trial clock tree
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

SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place cts ci-flow clock-report slvt-count check-floorplan placed-timing cts-timing picture clean-flow clean
all: cts

#------------------------------------------------------------------------------
# Libraries without SLVT
#------------------------------------------------------------------------------
LIBRARY_LISTS := $(FLOW)/libraries.mk

$(LIBRARY_LISTS): flow/library_lists.tcl
	mkdir -p $(FLOW)
	tclsh flow/library_lists.tcl $@

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
synth: $(SYNTH)/r2c.v

$(SYNTH)/r2c.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(LIBRARY_LISTS)
	@test -n "$(RTL_FILES)" || { echo "no RTL: rtl/ is empty and design.json is missing"; exit 1; }
	mkdir -p $(SYNTH)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH)/files.list
	$(MAKE) --no-print-directory -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs > $(SYNTH)/libs.list
	$(MAKE) --no-print-directory -s -f $(LIBRARY_LISTS) -f flow/lists.mk lefs > $(SYNTH)/lefs.list
	$(PIN) $(SYNTH_EXE) $(SYNTH_SCRIPT) r2c $(SYNTH)/files.list $(SYNTH)/libs.list $(SYNTH)/lefs.list \
	  constraints/r2c_flow.sdc $@.tmp $(SYNTH) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(SYNTH)/synth.log

#------------------------------------------------------------------------------
# Layout flow (ORFS)
#------------------------------------------------------------------------------
# The netlist and SDC go in as the flow's synthesis results, which make -o
# keeps it from rebuilding; a new netlist removes the database made from the
# old one. A changed hook removes the database of its stage, so the flow
# starts again from there.
ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(R2C_ROOT)/flow/config.mk WORK_HOME=$(FLOW) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_HOOKS := flow/config.mk flow/layer_rc.tcl flow/floorplan_outline.tcl flow/floorplan.tcl \
  flow/scan_swap.tcl flow/scan_common.tcl flow/pins.tcl
comma := ,
space := $(subst ,, )
STAGE_HOOKS := \
  2_1_floorplan.odb:$(subst $(space),$(comma),$(strip $(FLOORPLAN_HOOKS))) \
  2_2_floorplan_macro.odb:flow/macro_place.tcl \
  2_4_floorplan_pdn.odb:flow/pdn.tcl \
  3_3_place_gp.odb:flow/post_global_place.tcl,flow/scan_stitch.tcl,flow/scan_enable_tree.tcl,flow/check_placed.tcl \
  4_1_cts.odb:flow/pre_cts.tcl,flow/post_cts.tcl,tools/tools.mk

.PHONY: flow-inputs
flow-inputs: $(SYNTH)/r2c.v $(LIBRARY_LISTS)
	mkdir -p $(RESULTS)
	if ! cmp -s $(SYNTH)/r2c.v $(RESULTS)/1_2_yosys.v || ! cmp -s constraints/r2c_flow.sdc $(RESULTS)/1_2_yosys.sdc; then \
	  cp $(SYNTH)/r2c.v $(RESULTS)/1_2_yosys.v; \
	  cp constraints/r2c_flow.sdc $(RESULTS)/1_2_yosys.sdc; \
	  rm -f $(RESULTS)/1_synth.*; \
	fi
	for sdc in $(SDC_FILES); do \
	  if [ -f $(RESULTS)/1_synth.odb ] && [ $$sdc -nt $(RESULTS)/1_synth.odb ]; then \
	    echo "$$sdc changed: 1_synth again"; rm -f $(RESULTS)/1_synth.*; \
	  fi; \
	done
	for entry in $(STAGE_HOOKS); do \
	  stage=$${entry%%:*}; hooks=$$(echo $${entry#*:} | tr , ' '); \
	  if [ -f $(RESULTS)/$$stage ]; then \
	    for hook in $$hooks; do \
	      if [ $$hook -nt $(RESULTS)/$$stage ]; then echo "$$hook changed: $$stage again"; rm -f $(RESULTS)/$$stage; break; fi; \
	    done; \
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

picture:
	R2C_ODB=$(RESULTS)/3_place.odb R2C_BOXES=$(REPORTS)/placed_boxes.txt $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/layout_boxes.tcl > /dev/null
	$(VIEW_EXE) -zz -r scripts/layout_image.py -rd boxes=$(REPORTS)/placed_boxes.txt -rd image=$(REPORTS)/placed.png

cts: flow-inputs
	$(ORFS) cts
	$(MAKE) --no-print-directory -k cts-timing clock-report slvt-count

#------------------------------------------------------------------------------
# Own checks
#------------------------------------------------------------------------------
check-floorplan:
	R2C_ODB=$(RESULTS)/3_3_place_gp.odb $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_floorplan.tcl

clock-report: $(LIBRARY_LISTS)
	rm -f $(REPORTS)/clock_report.txt
	status=0; \
	for corner in SS:slow FF:fast; do \
	  R2C_ODB=$(RESULTS)/4_cts.odb R2C_REPORT=$(REPORTS)/clock_report.txt R2C_CORNER=$${corner%%:*} \
	    R2C_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk $${corner#*:}-libs)" \
	    $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/clock_report.tcl > $(LOGS)/clock_report_$${corner%%:*}.log || status=1; \
	done; \
	grep -E "insertion|PASS|FAIL" $(REPORTS)/clock_report.txt; exit $$status

slvt-count:
	R2C_ODB=$(RESULTS)/4_cts.odb $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/slvt_count.tcl

ci-flow: place

clean-flow:
	rm -rf $(FLOW)/results $(FLOW)/logs $(FLOW)/reports $(FLOW)/objects

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow

#==============================================================================
# Simulation, model and bench targets
#==============================================================================

#==============================================================================
# eco.mk : metal-only ECO on the release 1.2 database
#==============================================================================
# Release 1.2.1's build, which the Makefile no longer includes: rtl/ holds
# the change since release 1.5, so the patches no longer apply. Release
# 1.2.1 is rebuilt from its own commit.

ECO          := $(BUILD)/eco
ECO_SOURCE   := $(ECO)/src
ECO_SYNTH    := $(ECO)/synth
ECO_START    := $(ECO)/start
ECO_FLOW     := $(ECO)/flow
ECO_RESULTS  := $(ECO_FLOW)/results/asap7/r2c/base
ECO_REPORTS  := $(ECO_FLOW)/reports/asap7/r2c/base
ECO_LOGS     := $(ECO_FLOW)/logs/asap7/r2c/base
ECO_FINAL    := $(ECO_FLOW)/final
ECO_CHECKS   := $(ECO)/checks

# The RTL change and the testbench's checks of it, applied in this order
ECO_PATCH    := eco/metal_revision_1.patch
ECO_BENCH_PATCH := eco/metal_revision_1_bench.patch
ECO_CHANGES  := eco/changes.tcl

# sha256 of release 1.2's final DEF, from run r17
ECO_START_HASH := eco/start_def.sha256

# The released build that the ECO starts from. ECO_START_FLOW=FOLDER takes
# a trial build instead.
ECO_START_FLOW    ?= $(FLOW)
ECO_START_RESULTS  = $(ECO_START_FLOW)/results/asap7/r2c/base

# The flow's make, for a work folder given after it
ECO_ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(R2C_ROOT)/flow/config.mk OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

.PHONY: eco-build eco-source eco-synth eco-layout eco-finish eco-bit-timing eco-picture eco-revision eco-checks-bad

eco-build: eco-synth eco-finish
	$(MAKE) --no-print-directory eco-revision eco-gate-checks

#------------------------------------------------------------------------------
# Patched copy of the RTL and bench
#------------------------------------------------------------------------------
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	python3 scripts/design_json.py design.json $(ECO_SOURCE) $(ECO)/design.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(ECO)/design.json > $(ECO)/rtl.list

#------------------------------------------------------------------------------
# Synthesis of the copy
#------------------------------------------------------------------------------
eco-synth: $(ECO_SYNTH)/r2c.v

$(ECO_SYNTH)/inputs.sha: eco-source $(LIBRARY_LISTS) FORCE
	$(call stamp,$(ECO_SOURCE)/rtl/*.sv $(FLOW_SDC_FILES) tools/synth.tcl tools/tools.mk $(LIBRARY_LISTS))

$(ECO_SYNTH)/r2c.v: $(ECO_SYNTH)/inputs.sha
	sed 's|^|$(R2C_ROOT)/|' $(ECO)/rtl.list > $(ECO_SYNTH)/files.list
	$(MAKE) --no-print-directory -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs > $(ECO_SYNTH)/libs.list
	$(MAKE) --no-print-directory -s -f $(LIBRARY_LISTS) -f flow/lists.mk lefs > $(ECO_SYNTH)/lefs.list
	$(PIN) $(SYNTH_EXE) $(SYNTH_SCRIPT) r2c $(ECO_SYNTH)/files.list $(ECO_SYNTH)/libs.list $(ECO_SYNTH)/lefs.list \
	  constraints/r2c_flow.sdc $@.tmp $(ECO_SYNTH) $(ECO_SYNTH)/stages > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(ECO_SYNTH)/synth.log

#------------------------------------------------------------------------------
# Metal-only edit of the routed database
#------------------------------------------------------------------------------
# The start database, its SDC, DEF and netlist are copied in, so that the
# sign-off's frozen check and the revision read compare against the very
# layout that was edited.
eco-layout: $(ECO_RESULTS)/6_1_fill.odb

$(ECO)/layout.sha: FORCE
	$(call stamp,$(ECO_START_RESULTS)/6_final.odb flow/metal_eco.tcl flow/eco_wires.tcl $(ECO_CHANGES) \
	  $(WIRING_CHECK) flow/fastroute.tcl flow/layer_rc.tcl flow/config.mk)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO)/layout.sha $(LIBRARY_LISTS)
	@expected=$$(cut -d' ' -f1 $(ECO_START_HASH)); actual=$$(sha256sum < $(ECO_START_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "eco-layout: the start DEF is not release 1.2's (sha256 $$actual, expected $$expected)"; exit 1; \
	fi; echo "eco-layout: the start DEF is release 1.2's, sha256 $$actual"
	rm -rf $(ECO_START) $(ECO_FINAL)
	rm -f $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_START) $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_START_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(ECO_START_RESULTS)/6_final.def $(ECO_START)/r2c.def
	cp $(ECO_START_RESULTS)/6_final.v $(ECO_START)/r2c.v
	$(ECO_ORFS) WORK_HOME=$(ECO_FLOW) run RUN_SCRIPT=$(R2C_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco \
	  R2C_ECO_START=6_0_start R2C_ECO_CHANGES=$(R2C_ROOT)/$(ECO_CHANGES) R2C_WIRING_CHECK=$(WIRING_CHECK) > /dev/null \
	  || { grep "^metal_eco:" $(ECO_LOGS)/6_0_metal_eco.log; tail -5 $(ECO_LOGS)/6_0_metal_eco.log; exit 1; }
	test -f $@
	grep "^metal_eco:" $(ECO_LOGS)/6_0_metal_eco.log

#------------------------------------------------------------------------------
# Finishing: final database, DEF, netlist and merged GDS, then timing
#------------------------------------------------------------------------------
eco-finish: $(ECO_FINAL)/r2c.def

$(ECO_FINAL)/r2c.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) WORK_HOME=$(ECO_FLOW) do-6_report do-gds > $(ECO_LOGS)/6_finish.log 2>&1 || { tail -20 $(ECO_LOGS)/6_finish.log; exit 1; }
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/r2c.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/r2c.v
	$(MAKE) --no-print-directory routed-timing RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) LOGS=$(ECO_LOGS)
	cp $(ECO_RESULTS)/6_final.def $@

#------------------------------------------------------------------------------
# Timing of the new bit: its D path at SS and FF, and the gates' test enables
#------------------------------------------------------------------------------
eco-bit-timing: $(LIBRARY_LISTS)
	@for corner in SS:slow FF:fast; do \
	  R2C_ODB=$(ECO_RESULTS)/6_final.odb R2C_REPORT=$(ECO_REPORTS)/bit_timing_$${corner%%:*}.txt R2C_CORNER=$${corner%%:*} \
	    R2C_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk $${corner#*:}-libs)" \
	    $(PIN) $(PNR_EXE) $(PNR_FLAGS) eco/bit_timing.tcl > $(ECO_LOGS)/bit_timing_$${corner%%:*}.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/bit_timing_$${corner%%:*}.log; exit 1; }; \
	  cat $(ECO_REPORTS)/bit_timing_$${corner%%:*}.txt; \
	done

#------------------------------------------------------------------------------
# Picture of the change: used spares and new wire over the placed cells
#------------------------------------------------------------------------------
eco-picture:
	R2C_ODB=$(ECO_RESULTS)/6_final.odb R2C_BOXES=$(ECO_REPORTS)/eco_boxes.txt R2C_USED=eco/used_spares.txt \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/layout_boxes.tcl > /dev/null
	cat $(ECO_REPORTS)/6_0_metal_eco_wires.txt >> $(ECO_REPORTS)/eco_boxes.txt
	$(VIEW_EXE) -zz -r scripts/layout_image.py -rd boxes=$(ECO_REPORTS)/eco_boxes.txt -rd image=$(ECO_REPORTS)/eco_cells.png

#------------------------------------------------------------------------------
# REVISION and CONTROL read on the patched RTL
#------------------------------------------------------------------------------
# The netlists are read by eco-gate-checks (eco/gates.mk).
ECO_READ = $(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE)

eco-revision:
	@rm -rf $(ECO_CHECKS)/revision_*
	@status=0; \
	$(ECO_READ) --work $(ECO_CHECKS)/revision_rtl --sources $(ECO)/rtl.list --expect 5232_1201 --control 3 || status=1; \
	echo "eco-revision: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Views of the ECO's database
#------------------------------------------------------------------------------
eco-views:
	$(MAKE) --no-print-directory views FLOW=$(ECO_FLOW)

#------------------------------------------------------------------------------
# Own checks on the ECO's database
#------------------------------------------------------------------------------
# Clock arrivals, Vt, utilization and hold buffers as for release 1.2, the
# views read back, the structure and gate-level checks of eco/structure.mk
# and eco/gates.mk, and every bad input.
ECO_CHECK_VARS = CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_EXTRACT=1 CLOCK_REPORT=$(ECO_REPORTS)/final_clock_report.txt \
  LOGS=$(ECO_LOGS)

.PHONY: eco-views eco-final-checks eco-power

eco-final-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k clock-report slvt-count utilization hold-buffers $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k eco-bit-timing eco-structure-checks eco-gate-checks eco-revision \
	  eco-checks-bad eco-structure-checks-bad eco-gate-checks-bad || status=1; \
	$(MAKE) --no-print-directory -k views-check views-check-bad FLOW=$(ECO_FLOW) || status=1; \
	echo "eco-final-checks: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Power by unit, and the power with sram_clock_on at 1
#------------------------------------------------------------------------------
# The second is sign-off's own power check on the same workload with
# CONTROL written 0x3, in a folder of its own. It is stated, not held to
# the goal.
ECO_POWER_ON := $(BUILD)/signoff/r2c_eco_clock_on

eco-power:
	$(MAKE) --no-print-directory power-breakdown power-breakdown-bad POWER_ODB=$(ECO_RESULTS)/6_final.odb \
	  POWER_DIR=$(BUILD)/signoff/r2c_eco POWER_REPORT=$(ECO_REPORTS)/power_breakdown.txt
	$(PIN) signoff run signoff/r2c_eco.toml --only power -D power_run="test=workload +sram_clock_on=1" \
	  -j $(THREADS) --out $(ECO_POWER_ON) > $(ECO_REPORTS)/power_clock_on.txt 2>&1; \
	status=$$?; grep -E "power|SIGNOFF" $(ECO_REPORTS)/power_clock_on.txt; \
	python3 -c 'import json, sys; print("power with sram_clock_on at 1: %.2f mW" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(ECO_POWER_ON)/report.json || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Bad inputs, each of which must fail its check
#------------------------------------------------------------------------------
# The ECO's REVISION on the unchanged 1.2 netlist, and the stage on edits
# that resize a spare cell or take the wire of an untouched net.
ECO_BAD := $(ECO)/bad

eco-checks-bad:
	@rm -rf $(ECO_BAD)
	@mkdir -p $(ECO_BAD)/flow/results/asap7/r2c/base
	@status=0; \
	$(ECO_READ) --work $(ECO_BAD)/revision --netlist $(ECO_START)/r2c.v --expect 5232_1201 > $(ECO_BAD)/revision.log 2>&1; \
	if grep -q "^read_revision netlist: FAIL .*read 0x52321200, expected 0x52321201" $(ECO_BAD)/revision.log; then \
	  echo "bad netlist: $$(grep '^read_revision' $(ECO_BAD)/revision.log)"; \
	else \
	  echo "bad netlist: the 1.2 netlist did not fail the read of metal revision 1, see $(ECO_BAD)/revision.log"; status=1; \
	fi; \
	cp $(ECO_RESULTS)/6_0_start.odb $(ECO_RESULTS)/6_0_start.sdc $(ECO_BAD)/flow/results/asap7/r2c/base/ || status=1; \
	$(ECO_ORFS) WORK_HOME=$(ECO_BAD)/flow run RUN_SCRIPT=$(R2C_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco \
	  R2C_ECO_START=6_0_start R2C_ECO_CHANGES=$(R2C_ROOT)/eco/bad_resize.tcl R2C_WIRING_CHECK=$(WIRING_CHECK) > $(ECO_BAD)/layout.log 2>&1; \
	if grep -q "^metal_eco: 1 cells added, removed, moved or resized" $(ECO_BAD)/layout.log \
	    && [ ! -f $(ECO_BAD)/flow/results/asap7/r2c/base/6_1_fill.odb ]; then \
	  echo "bad edits: $$(grep -A1 '^metal_eco: 1 cells' $(ECO_BAD)/layout.log | paste -sd ' ')"; \
	else \
	  echo "bad edits: the stage did not refuse a resized spare, see $(ECO_BAD)/layout.log"; status=1; \
	fi; \
	$(ECO_ORFS) WORK_HOME=$(ECO_BAD)/flow run RUN_SCRIPT=$(R2C_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_reroute \
	  R2C_ECO_START=6_0_start R2C_ECO_CHANGES=$(R2C_ROOT)/eco/bad_reroute.tcl R2C_WIRING_CHECK=$(WIRING_CHECK) > $(ECO_BAD)/reroute.log 2>&1; \
	if grep -q "^metal_eco: 1 other nets rerouted" $(ECO_BAD)/reroute.log; then \
	  echo "bad reroute: $$(grep '^metal_eco: 1 other nets rerouted' $(ECO_BAD)/reroute.log)"; \
	else \
	  echo "bad reroute: the stage did not count a net that lost its wire, see $(ECO_BAD)/reroute.log"; status=1; \
	fi; \
	echo "eco-checks-bad: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

include eco/structure.mk
include eco/gates.mk

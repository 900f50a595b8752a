#==============================================================================
# checks.mk : own checks, views and power of the compact derivative
#==============================================================================
# Included at the end of compact/compact.mk, after compact/layout.mk. The
# flow can be made again while the checks run, so compact-check-input copies
# the final database, DEF, netlist, GDS and stitch log first, and every check
# and view reads only those copies.

COMPACT_CHECKS        ?= $(COMPACT)/checks
COMPACT_INPUT          = $(COMPACT_CHECKS)/input
COMPACT_STITCH_LOG    ?= $(COMPACT_LOGS)/3_3_place_gp.log
COMPACT_VIEWS         ?= $(COMPACT_FLOW)/views
COMPACT_POWER         ?= $(BUILD)/signoff/r2c_compact_power
COMPACT_POWER_ON      ?= $(BUILD)/signoff/r2c_compact_clock_on
COMPACT_SIGNOFF_FLAGS ?=

COMPACT_SDC_STEM      := constraints/r2c
COMPACT_RESET_BOUND   := 1111
COMPACT_MASKED_KIND   := sram
COMPACT_REVISION      := $(METAL_REVISION)
COMPACT_PIN_ORDER     := $(PIN_ORDER_REFERENCE)

# Release 1.5's database, in release 1.2's outline, read as a bad input
COMPACT_RELEASE_ODB   ?= $(RESULTS)/6_final.odb

# Spare plan of the derivative, from its flow settings
COMPACT_SPARE_SETTINGS := R2C_SPARE_COLUMNS R2C_SPARE_ROWS R2C_SPARE_SMALL_BELOW R2C_METAL_PAIR_ORIGIN
compact_setting = $(strip $(shell sed -n 's/^export $(1)[[:space:]]*=[[:space:]]*//p' $(COMPACT_CONFIG)))
COMPACT_SPARE_PLAN     = $(foreach setting,$(COMPACT_SPARE_SETTINGS),$(setting)="$(call compact_setting,$(setting))")
COMPACT_SPARE_MISSING  = $(foreach setting,$(COMPACT_SPARE_SETTINGS),$(if $(call compact_setting,$(setting)),,$(setting)))

COMPACT_FLOORPLAN_CHECK = R2C_FINISHED=1 R2C_MASKED_GATES=$(COMPACT_MASKED_KIND) R2C_CONFIG=$(COMPACT_CONFIG) \
  $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_floorplan.tcl
COMPACT_SPARES_CHECK    = $(COMPACT_SPARE_PLAN) $(if $(COMPACT_SPARES_CASE),R2C_CASE=$(COMPACT_SPARES_CASE)) \
  $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_spares.tcl
COMPACT_SCAN_INPUTS     = NETLIST=$(COMPACT_INPUT)/6_final.v STITCH_LOG=$(COMPACT_INPUT)/3_3_place_gp.log
COMPACT_CAPTURE_FLAGS   = --masked-kind $(COMPACT_MASKED_KIND)
COMPACT_CELL_VARS       = CHECK_ODB=$(COMPACT_INPUT)/6_final.odb LOGS=$(COMPACT_CHECKS)/logs
COMPACT_VIEW_VARS       = VIEWS=$(COMPACT_VIEWS) VIEWS_SDC_STEM=$(COMPACT_SDC_STEM) VIEWS_RESET_BOUND=$(COMPACT_RESET_BOUND)

compact_verdict = $$([ $$status = 0 ] && echo PASS || echo FAIL)

# A bad case passes when its log holds a FAIL line and every text given
# after the log's name.
COMPACT_EXPECT_FAIL = expect_fail() { \
  name=$$1; log=$$2; shift 2; missing=""; \
  grep -Eq "^[A-Za-z_ -]+: FAIL" $$log || missing="no FAIL"; \
  for text in "$$@"; do grep -Fq -- "$$text" $$log || missing="$$missing; not reported: $$text"; done; \
  if [ -z "$$missing" ]; then \
    for text in "$$@"; do grep -Fm1 -- "$$text" $$log | cut -c1-200 | sed "s/^/$$name: /"; done | awk '!seen[$$0]++'; \
  else \
    echo "$$name: did not fail as expected ($${missing\#; }), see $$log"; status=1; \
  fi; \
}

.PHONY: compact-reset-paths compact-reset-paths-bad compact-views compact-views-update compact-pin-order compact-check-input compact-final-checks compact-power \
  compact-clock-report compact-slvt-count compact-utilization compact-hold-buffers compact-hold-classes \
  compact-floorplan-check compact-spares-check compact-scan-flush compact-scan-capture compact-sram-clocks \
  compact-revision compact-xcheck compact-views-check compact-structure-checks-bad compact-gate-checks-bad \
  compact-views-check-bad compact-pin-order-bad compact-floorplan-check-bad

#------------------------------------------------------------------------------
# Copies of the final database, DEF, netlist, GDS and stitch log
#------------------------------------------------------------------------------
# The final folder's DEF and GDS must be the results' own, and its netlist
# must equal one written from the copied database (fill, decap and tap cells
# left out, as finishing writes it), so that checks, views and sign-off read
# one layout.
COMPACT_INPUT_FILES = $(COMPACT_RESULTS)/6_final.odb:6_final.odb $(COMPACT_RESULTS)/6_final.def:6_final.def \
  $(COMPACT_FINAL)/r2c.v:6_final.v $(COMPACT_FINAL)/r2c.gds:6_final.gds $(COMPACT_STITCH_LOG):3_3_place_gp.log

compact-check-input:
	@rm -rf $(COMPACT_INPUT); mkdir -p $(COMPACT_INPUT) $(COMPACT_CHECKS)/logs
	@for pair in $(COMPACT_INPUT_FILES); do \
	  source=$${pair%%:*}; copy=$(COMPACT_INPUT)/$${pair#*:}; \
	  cp $$source $$copy && cmp -s $$source $$copy \
	    || { echo "compact-check-input: FAIL no whole copy of $$source"; exit 1; }; \
	done
	@tail -1 $(COMPACT_INPUT)/6_final.v | grep -q '^endmodule' || { echo "compact-check-input: FAIL the netlist is cut short"; exit 1; }
	@cmp -s $(COMPACT_INPUT)/6_final.def $(COMPACT_FINAL)/r2c.def && cmp -s $(COMPACT_INPUT)/6_final.gds $(COMPACT_RESULTS)/6_final.gds \
	  || { echo "compact-check-input: FAIL $(COMPACT_FINAL) does not hold the results' DEF and GDS"; exit 1; }
	@input=$(COMPACT_INPUT); \
	R2C_ODB=$$input/6_final.odb R2C_NETLIST=$$input/database.v $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/write_netlist.tcl \
	  > $(COMPACT_CHECKS)/logs/write_netlist.log 2>&1 \
	  || { echo "compact-check-input: FAIL no netlist from $$input/6_final.odb"; exit 1; }; \
	grep -Ev '^ (FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$' $$input/database.v | sed '1{/^\/\/ generated-by/d}' > $$input/database_logic.v; \
	sed '1{/^\/\/ generated-by/d}' $$input/6_final.v | cmp -s - $$input/database_logic.v \
	  || { echo "compact-check-input: FAIL $(COMPACT_FINAL)/r2c.v is not the netlist of $(COMPACT_RESULTS)/6_final.odb"; exit 1; }; \
	rm $$input/database.v $$input/database_logic.v
	@cd $(COMPACT_INPUT) && sha256sum 6_final.odb 6_final.def 6_final.v 6_final.gds 3_3_place_gp.log > sha256.txt
	@echo "compact-check-input: PASS $(COMPACT_RESULTS) copied to $(COMPACT_INPUT)," \
	  "DEF sha256 $$(grep 6_final.def $(COMPACT_INPUT)/sha256.txt | cut -c1-16)"

#------------------------------------------------------------------------------
# Views of the copied database, against release 1.5's constraints
#------------------------------------------------------------------------------
compact-views:
	$(MAKE) --no-print-directory compact-check-input
	mkdir -p $(COMPACT_VIEWS)/logs
	$(MAKE) --no-print-directory views RESULTS=$(COMPACT_INPUT) LOGS=$(COMPACT_VIEWS)/logs $(COMPACT_VIEW_VARS) \
	  VIEWS_MADE_BY="make compact-views"
	$(MAKE) --no-print-directory compact-pin-order

# The committed copies in views/release_1.7, which sign-off holds equal to
# a fresh build
compact-views-update:
	$(MAKE) --no-print-directory views-update VIEWS=$(COMPACT_VIEWS) VIEWS_COMMITTED=views/release_1.7

# Pin positions are the derivative's own, so each port is compared by its
# edge and its rank along that edge only.
COMPACT_PIN_ORDER_BUILT ?= $(COMPACT_VIEWS)/r2c_pin_order.csv
COMPACT_PIN_ORDER_DIFF  ?= $(COMPACT_CHECKS)/pin_order.diff

pin_order_ranks = grep -E '^[a-z]+,[0-9]' $(1) | LC_ALL=C sort -t, -k1,1 -k2,2g -k3,3 \
  | awk -F, '{ rank[$$1]++; print $$1 " " rank[$$1] " " $$3 }'

compact-pin-order:
	@status=0; \
	if [ ! -f $(COMPACT_PIN_ORDER_BUILT) ]; then \
	  echo "compact-pin-order: FAIL no pin order $(COMPACT_PIN_ORDER_BUILT)"; exit 1; \
	fi; \
	work=$(dir $(COMPACT_PIN_ORDER_DIFF)); mkdir -p $$work; \
	$(call committed_copy,$(COMPACT_PIN_ORDER),$$work/pin_order_reference.csv) \
	  || { echo "compact-pin-order: FAIL no $(COMPACT_PIN_ORDER) at $(REFERENCE_COMMIT)"; exit 1; }; \
	$(call pin_order_ranks,$$work/pin_order_reference.csv) > $$work/pin_ranks_release.txt; \
	$(call pin_order_ranks,$(COMPACT_PIN_ORDER_BUILT)) > $$work/pin_ranks_built.txt; \
	[ -s $$work/pin_ranks_built.txt ] || status=1; \
	diff $$work/pin_ranks_release.txt $$work/pin_ranks_built.txt > $(COMPACT_PIN_ORDER_DIFF) || status=1; \
	head -6 $(COMPACT_PIN_ORDER_DIFF); \
	echo "compact-pin-order: $(compact_verdict) $(COMPACT_PIN_ORDER_BUILT), $$(grep -c . $$work/pin_ranks_built.txt) ports," \
	  "edges and order along each edge $$([ $$status = 0 ] && echo equal to || echo differ from) $(COMPACT_PIN_ORDER) at $(REFERENCE_COMMIT)"; \
	exit $$status

#------------------------------------------------------------------------------
# Own checks on the final database and netlist
#------------------------------------------------------------------------------
# Each check prints one verdict line, compact-NAME: PASS or FAIL; a check
# that ends without one fails here.
COMPACT_FINAL_CHECKS := compact-clock-report compact-slvt-count compact-utilization compact-hold-buffers \
  compact-hold-classes compact-floorplan-check compact-spares-check compact-scan-flush compact-scan-capture \
  compact-sram-clocks compact-revision compact-xcheck compact-reset-paths compact-pin-order compact-views-check \
  compact-floorplan-check-bad compact-structure-checks-bad compact-gate-checks-bad compact-views-check-bad \
  compact-pin-order-bad \
  compact-reset-paths-bad

compact-final-checks:
	@$(MAKE) --no-print-directory compact-check-input || { echo "compact-final-checks: FAIL no copy of the derivative's layout"; exit 1; }
	@status=0; failed=""; \
	for check in $(COMPACT_FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check > $(COMPACT_CHECKS)/$$check.log 2>&1 || { status=1; failed="$$failed $$check"; }; \
	  cat $(COMPACT_CHECKS)/$$check.log; \
	  grep -Eq "^$$check: (PASS|FAIL)" $(COMPACT_CHECKS)/$$check.log \
	    || { echo "$$check: FAIL no verdict, see $(COMPACT_CHECKS)/$$check.log"; status=1; }; \
	done; \
	echo "compact-final-checks: $(compact_verdict)$${failed:+, failed:$$failed}"; \
	exit $$status

#------------------------------------------------------------------------------
# Clock arrivals, Vt, utilization, hold buffers
#------------------------------------------------------------------------------
compact-clock-report:
	@status=0; \
	$(MAKE) --no-print-directory clock-report $(COMPACT_CELL_VARS) CHECK_EXTRACT=1 CLOCK_SDC=$(COMPACT_SDC_STEM)_func.sdc \
	  CLOCK_REPORT=$(COMPACT_CHECKS)/clock_report.txt > $(COMPACT_CHECKS)/logs/clock_report.log 2>&1 || status=1; \
	grep -E "core_clk: insertion|row bank" $(COMPACT_CHECKS)/clock_report.txt; \
	for corner in SS FF; do grep -q "^$$corner core_clk: PASS" $(COMPACT_CHECKS)/clock_report.txt || status=1; done; \
	echo "compact-clock-report: $(compact_verdict) SS and FF on extracted wires, $(COMPACT_SDC_STEM)_func.sdc"; \
	exit $$status

compact-slvt-count:
	@status=0; $(MAKE) --no-print-directory -s slvt-count $(COMPACT_CELL_VARS) || status=1; \
	echo "compact-slvt-count: $(compact_verdict)"; exit $$status

# Utilization and the hold buffers by class are figures without a limit:
# the check passes when the figure is written.
compact-utilization:
	@status=0; $(MAKE) --no-print-directory -s utilization $(COMPACT_CELL_VARS) > $(COMPACT_CHECKS)/logs/utilization.log 2>&1; \
	grep "^utilization:" $(COMPACT_CHECKS)/logs/utilization.log || status=1; \
	echo "compact-utilization: $(compact_verdict) figure only"; exit $$status

compact-hold-buffers:
	@status=0; $(MAKE) --no-print-directory -s hold-buffers $(COMPACT_CELL_VARS) > $(COMPACT_CHECKS)/logs/hold_buffers.log 2>&1; \
	grep "^hold_buffers: total" $(COMPACT_CHECKS)/logs/hold_buffers.log > /dev/null || status=1; \
	grep "^hold_buffers:" $(COMPACT_CHECKS)/logs/hold_buffers.log; \
	echo "compact-hold-buffers: $(compact_verdict) figure only"; exit $$status

# Hold buffers within 100 ps of the setup limit by path class, on the
# copied database
compact-hold-classes:
	@status=0; \
	$(MAKE) --no-print-directory compact-classes COMPACT_STAGE=routed COMPACT_RESULTS=$(COMPACT_INPUT) \
	  COMPACT_REPORTS=$(COMPACT_CHECKS) COMPACT_LOGS=$(COMPACT_CHECKS)/logs || status=1; \
	sed -n '/^== hold buffers within/,/^hold[0-9]/p' $(COMPACT_CHECKS)/routed_classes.txt | grep -v "^hold[0-9]" || status=1; \
	echo "compact-hold-classes: $(compact_verdict) list in $(COMPACT_CHECKS)/routed_classes.txt"; exit $$status

#------------------------------------------------------------------------------
# Floorplan, spare cells and metal revision pairs, scan flush and capture
#------------------------------------------------------------------------------
compact-floorplan-check:
	@status=0; R2C_ODB=$(COMPACT_INPUT)/6_final.odb $(COMPACT_FLOORPLAN_CHECK) > $(COMPACT_CHECKS)/logs/floorplan.log 2>&1 || status=1; \
	grep "^check_floorplan:" $(COMPACT_CHECKS)/logs/floorplan.log || status=1; \
	echo "compact-floorplan-check: $(compact_verdict) finished database, $(COMPACT_CONFIG), $(COMPACT_MASKED_KIND) gates masked"; \
	exit $$status

# The derivative uses no spare cell, so every spare must stay tied. The
# pairs are built by synthesis from the RTL, which sets metal revision 0.
COMPACT_SPARES_ODB  ?= $(COMPACT_INPUT)/6_final.odb
COMPACT_SPARES_LOG  ?= $(COMPACT_CHECKS)/logs/spares.log
COMPACT_SPARES_CASE ?=

compact-spares-check:
	@[ -z "$(strip $(COMPACT_SPARE_MISSING))" ] \
	  || { echo "compact-spares-check: FAIL $(COMPACT_CONFIG) gives no $(strip $(COMPACT_SPARE_MISSING))"; exit 1; }
	@status=0; R2C_ODB=$(COMPACT_SPARES_ODB) $(COMPACT_SPARES_CHECK) > $(COMPACT_SPARES_LOG) 2>&1 || status=1; \
	grep "^check_spares:" $(COMPACT_SPARES_LOG) || status=1; \
	revision=$$(sed -n 's/^check_spares: \([0-9]*\) of \1 metal revision pairs whole, metal revision \(0x[0-9a-f]*\)$$/\2/p' \
	  $(COMPACT_SPARES_LOG)); \
	[ "$$revision" = $(COMPACT_REVISION) ] || status=1; \
	left=$$(sed -n 's/^check_spares: [0-9]* clusters, \([0-9]*\) spare gates and \([0-9]*\) flops .*/\1 gates and \2 flops/p' \
	  $(COMPACT_SPARES_LOG)); \
	echo "compact-spares-check: $(compact_verdict) no spare used, $${left:-none counted} left," \
	  "metal revision $${revision:-unread}, expected $(COMPACT_REVISION)"; \
	exit $$status

compact-scan-flush:
	@status=0; $(MAKE) --no-print-directory scan-flush $(COMPACT_SCAN_INPUTS) SCAN_WORK=$(COMPACT_CHECKS)/scan || status=1; \
	echo "compact-scan-flush: $(compact_verdict)"; exit $$status

compact-scan-capture:
	@status=0; $(MAKE) --no-print-directory scan-capture $(COMPACT_SCAN_INPUTS) CAPTURE_WORK=$(COMPACT_CHECKS)/capture \
	  CAPTURE_FLAGS="$(COMPACT_CAPTURE_FLAGS)" || status=1; \
	echo "compact-scan-capture: $(compact_verdict)"; exit $$status

#------------------------------------------------------------------------------
# SRAM clocks, REVISION and CONTROL, reset X check on the netlist
#------------------------------------------------------------------------------
compact-sram-clocks:
	@status=0; $(CHECK_PIN) python3 scripts/sram_clocks.py --simulate $(SIMULATE) --work $(COMPACT_CHECKS)/clocks \
	  --netlist $(COMPACT_INPUT)/6_final.v || status=1; \
	echo "compact-sram-clocks: $(compact_verdict)"; exit $$status

compact-revision:
	@status=0; $(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $(COMPACT_CHECKS)/revision \
	  --netlist $(COMPACT_INPUT)/6_final.v --expect $(REVISION) --control 3 || status=1; \
	echo "compact-revision: $(compact_verdict)"; exit $$status

compact-xcheck:
	@status=0; $(CHECK_PIN) python3 scripts/xcheck.py --simulate $(SIMULATE) --work $(COMPACT_CHECKS)/xcheck \
	  --netlist $(COMPACT_INPUT)/6_final.v || status=1; \
	echo "compact-xcheck: $(compact_verdict)"; exit $$status

#------------------------------------------------------------------------------
# Views read back against the copied database
#------------------------------------------------------------------------------
COMPACT_VIEWS_CHECK_VARS = RESULTS=$(COMPACT_INPUT) LOGS=$(COMPACT_CHECKS)/logs VIEWS_CHECK=$(COMPACT_CHECKS)/views \
  $(COMPACT_VIEW_VARS)

compact-views-check:
	@status=0; $(MAKE) --no-print-directory views-check $(COMPACT_VIEWS_CHECK_VARS) || status=1; \
	echo "compact-views-check: $(compact_verdict) $(COMPACT_VIEWS)"; exit $$status

compact-views-check-bad:
	@status=0; $(MAKE) --no-print-directory views-check-bad $(COMPACT_VIEWS_CHECK_VARS) || status=1; \
	echo "compact-views-check-bad: $(compact_verdict)"; exit $$status

# Two ports of the derivative's own pin order swapped on the west edge
compact-pin-order-bad:
	@status=0; bad=$(COMPACT_CHECKS)/pin_order_bad; rm -rf $$bad; mkdir -p $$bad; \
	$(COMPACT_EXPECT_FAIL); \
	sed -e 's/,row_tvalid,input,/,row_swapped,/; s/,row_tready,output,/,row_tvalid,input,/; s/,row_swapped,/,row_tready,output,/' \
	  $(COMPACT_PIN_ORDER_BUILT) > $$bad/r2c_pin_order.csv; \
	cmp -s $(COMPACT_PIN_ORDER_BUILT) $$bad/r2c_pin_order.csv && { echo "swapped ports: no port was swapped"; status=1; }; \
	$(MAKE) --no-print-directory compact-pin-order COMPACT_PIN_ORDER_BUILT=$$bad/r2c_pin_order.csv \
	  COMPACT_PIN_ORDER_DIFF=$$bad/pin_order.diff > $$bad/check.log 2>&1; \
	expect_fail "swapped ports" $$bad/check.log "compact-pin-order: FAIL" "< west 1 row_tvalid" "> west 1 row_tready"; \
	echo "compact-pin-order-bad: $$([ $$status = 0 ] && echo PASS the check failed on the bad input || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Bad inputs of the floorplan check's outline and target
#------------------------------------------------------------------------------
# The derivative's database held to releases 1.5 and 1.6's 52 %, and
# release 1.5's database held to the derivative's settings.
compact-floorplan-check-bad:
	@status=0; bad=$(COMPACT_CHECKS)/floorplan_bad; rm -rf $$bad; mkdir -p $$bad; \
	$(COMPACT_EXPECT_FAIL); \
	R2C_ODB=$(COMPACT_INPUT)/6_final.odb R2C_CASE=tests/cases/check_floorplan_target_bad.tcl $(COMPACT_FLOORPLAN_CHECK) \
	  > $$bad/target.log 2>&1; \
	expect_fail check_floorplan_target_bad $$bad/target.log "FAIL utilization " ", target 52.0%"; \
	R2C_ODB=$(COMPACT_RELEASE_ODB) $(COMPACT_FLOORPLAN_CHECK) > $$bad/release.log 2>&1; \
	expect_fail "release 1.5 database" $$bad/release.log \
	  "FAIL die 0.000 0.000 193.968 289.440, frozen outline 0.000 0.000 175.392 261.360" \
	  "FAIL core 2.160 2.160 191.808 287.280, frozen outline 2.160 2.160 173.232 259.200" \
	  ", target 64.0%"; \
	echo "compact-floorplan-check-bad: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Reset assertion through the synchronizer clears, and its bad input
#------------------------------------------------------------------------------
compact-reset-paths:
	@status=0; $(MAKE) --no-print-directory -s reset-paths RESET_PATHS_ODB=$(COMPACT_INPUT)/6_final.odb \
	  RESET_PATHS_SDC=$(COMPACT_SDC_STEM)_func.sdc RESET_PATHS_REPORT=$(COMPACT_CHECKS)/reset_paths/reset_paths.txt || status=1; \
	echo "compact-reset-paths: $(compact_verdict) SS func on extracted wires, clear arcs followed"; exit $$status

# A slow hclk reset tree: 40 buffers after the hresetn synchronizer
compact-reset-paths-bad:
	@status=0; $(COMPACT_EXPECT_FAIL); \
	$(MAKE) --no-print-directory -s reset-paths RESET_PATHS_ODB=$(COMPACT_INPUT)/6_final.odb \
	  RESET_PATHS_SDC=$(COMPACT_SDC_STEM)_func.sdc RESET_PATHS_REPORT=$(COMPACT_CHECKS)/reset_paths_bad/reset_paths.txt \
	  RESET_PATHS_CASE=tests/cases/reset_paths_bad.tcl > /dev/null 2>&1; \
	expect_fail reset_paths_bad $(COMPACT_CHECKS)/reset_paths_bad/reset_paths.log \
	  "reset_paths: FAIL" "hresetn: u_ahb.request_q" "over the set_max_delay"; \
	echo "compact-reset-paths-bad: $$([ $$status = 0 ] && echo PASS the bad input failed its check || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Bad inputs of the structure checks
#------------------------------------------------------------------------------
# Release 1.2's floorplan and pair cases and the grade's case of gate test
# enables on the derivative's database, a spare case of its own (release
# 1.2's moves cluster c1r2 onto a macro in this outline), metal revision
# bit 0 flipped by wiring, which the pairs pass and the revision must not,
# and the scan cases on the derivative's netlist. The used-spares cases of
# release 1.2.1 do not apply, as the derivative uses no spare cell.
compact-structure-checks-bad:
	@status=0; bad=$(COMPACT_CHECKS)/structure_bad; input=$(COMPACT_INPUT); rm -rf $$bad; mkdir -p $$bad; \
	$(COMPACT_EXPECT_FAIL); \
	\
	R2C_ODB=$$input/6_final.odb R2C_CASE=tests/cases/check_floorplan_bad.tcl $(COMPACT_FLOORPLAN_CHECK) > $$bad/floorplan.log 2>&1; \
	expect_fail check_floorplan_bad $$bad/floorplan.log \
	  "FAIL die 0.000 0.000 181.392 261.360, frozen outline" \
	  "FAIL macro u_rowbuf.g_bank\[0\].u_sram.u_macro: a row enters its halo" \
	  "FAIL pin row_tvalid: on the east edge, planned west" \
	  "FAIL setting MAX_ROUTING_LAYER is M9, planned M7"; \
	R2C_ODB=$$input/6_final.odb R2C_CASE=tests/cases/check_floorplan_grade_bad.tcl $(COMPACT_FLOORPLAN_CHECK) \
	  > $$bad/floorplan_gates.log 2>&1; \
	expect_fail check_floorplan_grade_bad $$bad/floorplan_gates.log \
	  "FAIL scan_en: gate u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg: scan_en whatever test_mode" \
	  "FAIL scan_en: gate g_walker[0].u_walker.u_clock_gate.u_icg: SE not from scan_en" \
	  "check_floorplan: 2 faults"; \
	\
	[ -z "$(strip $(COMPACT_SPARE_MISSING))" ] \
	  || { echo "spare cases: $(COMPACT_CONFIG) gives no $(strip $(COMPACT_SPARE_MISSING))"; status=1; }; \
	for case in check_spares_compact_bad check_pairs_bad; do \
	  R2C_ODB=$$input/6_final.odb R2C_CASE=tests/cases/$$case.tcl $(COMPACT_SPARES_CHECK) > $$bad/$$case.log 2>&1; \
	done; \
	expect_fail check_spares_compact_bad $$bad/check_spares_compact_bad.log \
	  "FAIL cluster c0r3: 2 NAND2x1_ASAP7_75t_R, planned 3" \
	  "FAIL cluster c1r2: centre (" \
	  "from cluster c1r"; \
	expect_fail check_pairs_bad $$bad/check_pairs_bad.log \
	  "FAIL metal revision bit 3: no u_tie_high" \
	  "u_tie_high does not abut the buffer" \
	  "6 of 8 metal revision pairs whole, metal revision 0x40"; \
	$(MAKE) --no-print-directory compact-spares-check COMPACT_SPARES_CASE=tests/cases/check_revision_bad.tcl \
	  COMPACT_SPARES_LOG=$$bad/flipped_spares.log > $$bad/flipped_revision.log 2>&1; \
	expect_fail "flipped revision bit" $$bad/flipped_revision.log \
	  "check_spares: PASS" "metal revision 0x01, expected $(COMPACT_REVISION)"; \
	\
	$(MAKE) --no-print-directory checks-bad-inputs $(COMPACT_SCAN_INPUTS) BAD_WORK=$$bad/checks \
	  > $$bad/checks_bad_inputs.log 2>&1 || status=1; \
	grep -E "^(bad netlist|bad RTL|checks-bad-inputs)" $$bad/checks_bad_inputs.log | cut -c1-200 \
	  || { echo "checks-bad-inputs: no result, see $$bad/checks_bad_inputs.log"; status=1; }; \
	$(MAKE) --no-print-directory scan-capture-bad $(COMPACT_SCAN_INPUTS) CAPTURE_BAD=$$bad/capture \
	  CAPTURE_FLAGS="$(COMPACT_CAPTURE_FLAGS)" > $$bad/capture_bad.log 2>&1 || status=1; \
	grep -E "^(good netlist|bad netlist|scan-capture-bad)" $$bad/capture_bad.log | cut -c1-200 \
	  || { echo "scan-capture-bad: no result, see $$bad/capture_bad.log"; status=1; }; \
	python3 grade/bad_netlist.py masked $$input/6_final.v $$bad/netlist_masked.v > $$bad/edit_masked.log 2>&1 \
	  || { echo "masked gates (scan-capture): no bad netlist, $$(tail -1 $$bad/edit_masked.log)"; status=1; }; \
	$(MAKE) --no-print-directory scan-capture NETLIST=$$bad/netlist_masked.v STITCH_LOG=$$input/3_3_place_gp.log \
	  CAPTURE_WORK=$$bad/capture_masked CAPTURE_FLAGS="$(COMPACT_CAPTURE_FLAGS)" > $$bad/capture_masked.log 2>&1; \
	expect_fail "masked gates (scan-capture)" $$bad/capture_masked.log \
	  "fault: SE not from scan_en on 1 of 120 gates: g_walker[0].u_walker.u_clock_gate.u_icg (scan_en with test_mode at 1)" \
	  "fault: SE not scan_en ORed with a bit that test_mode masks on 1 of 19 sram gates:" \
	  "u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg (scan_en)"; \
	echo "compact-structure-checks-bad: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Bad inputs of the gate-level checks
#------------------------------------------------------------------------------
# Edits of grade/bad_netlist.py on the derivative's netlist, and an output
# left unknown and metal revision bit 0 flipped by scripts/make_bad_netlist.py.
COMPACT_BAD_SRAM ?= u_rowbuf.g_bank[5].u_sram

compact-gate-checks-bad:
	@status=0; bad=$(COMPACT_CHECKS)/gates_bad; rm -rf $$bad; mkdir -p $$bad; \
	$(COMPACT_EXPECT_FAIL); \
	for fault in gate mask reset; do \
	  python3 grade/bad_netlist.py $$fault $(COMPACT_INPUT)/6_final.v $$bad/$$fault.v '$(COMPACT_BAD_SRAM)' > $$bad/edit_$$fault.log 2>&1 \
	    || { echo "bad netlist ($$fault): not made, $$(tail -1 $$bad/edit_$$fault.log)"; status=1; }; \
	  echo "bad netlist ($$fault): $$(cat $$bad/edit_$$fault.log)"; \
	  $(CHECK_PIN) python3 scripts/sram_clocks.py --simulate $(SIMULATE) --work $$bad/clocks_$$fault \
	    --netlist $$bad/$$fault.v > $$bad/clocks_$$fault.log 2>&1; \
	done; \
	sram='$(COMPACT_BAD_SRAM)'; sram=$${sram%.u_sram}; \
	expect_fail "bad netlist (gate)" $$bad/clocks_gate.log \
	  "sram_clock: $$sram clk, case idle, bit 1, test_mode 0" "sram_clocks netlist: FAIL"; \
	[ "$$(grep -c ' clk, case ' $$bad/clocks_gate.log)" = 1 ] \
	  || { echo "bad netlist (gate): other SRAM clocks failed too, see $$bad/clocks_gate.log"; status=1; }; \
	expect_fail "bad netlist (mask)" $$bad/clocks_mask.log \
	  "sram_clock: idle, bit 1, test_mode 1: FAIL" "sram_clock: traffic, bit 1, test_mode 1: FAIL"; \
	expect_fail "bad netlist (reset)" $$bad/clocks_reset.log "sram_clock: idle, bit 0, test_mode 0: FAIL"; \
	$(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $$bad/revision_reset \
	  --netlist $$bad/reset.v --expect $(REVISION) --control 3 > $$bad/revision_reset.log 2>&1; \
	expect_fail "bad netlist (reset), CONTROL sequence" $$bad/revision_reset.log \
	  "control: 0x000 read 0x00000002 after the core reset, expected 0x00000000: FAIL" "read_revision netlist: FAIL"; \
	python3 scripts/make_bad_netlist.py revision $(COMPACT_INPUT)/6_final.v $$bad/revision.v > $$bad/edit_revision.log 2>&1 \
	  || { echo "bad netlist (revision): not made, $$(tail -1 $$bad/edit_revision.log)"; status=1; }; \
	echo "bad netlist (revision): $$(cat $$bad/edit_revision.log)"; \
	$(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $$bad/revision_flipped \
	  --netlist $$bad/revision.v --expect $(REVISION) --control 3 > $$bad/revision_flipped.log 2>&1; \
	expect_fail "bad netlist (revision)" $$bad/revision_flipped.log \
	  "read_revision netlist: FAIL" "read 0x$(FLIPPED_REVISION), expected 0x$(subst _,,$(REVISION))"; \
	python3 scripts/make_bad_netlist.py unknown $(COMPACT_INPUT)/6_final.v $$bad/unknown.v > $$bad/edit_unknown.log 2>&1 \
	  || { echo "bad netlist (unknown): not made, $$(tail -1 $$bad/edit_unknown.log)"; status=1; }; \
	$(CHECK_PIN) python3 scripts/xcheck.py --simulate $(SIMULATE) --work $$bad/xcheck_unknown \
	  --netlist $$bad/unknown.v > $$bad/xcheck_unknown.log 2>&1; \
	expect_fail "bad netlist (unknown)" $$bad/xcheck_unknown.log "xcheck netlist: FAIL" "unknown samples (ahb_hresp "; \
	echo "compact-gate-checks-bad: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Power by unit, and the power with sram_clock_on at 1
#------------------------------------------------------------------------------
# Two sign-off runs of signoff/r2c_compact.toml on the workload, each in a
# folder of its own: power and drop with CONTROL.sram_clock_on at 0, which
# the breakdown reads, and power with CONTROL written 0x3, which is stated,
# not held to the goal.
compact_power_figures = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
  print("%s: power %.2f mW, %.2f mW in the macros" % (sys.argv[2], figures["power_mw"], figures["macro_power_mw"])); \
  sys.stdout.write("".join("%s: %s %s\n" % (sys.argv[2], item["name"], item["text"]) \
  for item in report["checks"].get("ir", {}).get("items", [])))' $(1) "$(2)"

compact-power:
	@mkdir -p $(COMPACT_CHECKS)
	@status=0; \
	$(PIN) signoff run signoff/r2c_compact.toml --only power,ir $(COMPACT_SIGNOFF_FLAGS) \
	  -j $(THREADS) --out $(COMPACT_POWER) > $(COMPACT_CHECKS)/power.txt 2>&1 || status=1; \
	grep -E "^[A-Z]+ +(power|ir) |^SIGNOFF" $(COMPACT_CHECKS)/power.txt; \
	$(call compact_power_figures,$(COMPACT_POWER)/report.json,sram_clock_on at 0) || status=1; \
	$(MAKE) --no-print-directory -k power-breakdown power-breakdown-bad POWER_ODB=$(COMPACT_RESULTS)/6_final.odb \
	  POWER_DIR=$(COMPACT_POWER) POWER_REPORT=$(COMPACT_CHECKS)/power_breakdown.txt POWER_BAD=$(COMPACT_CHECKS)/power_bad \
	  POWER_LIMITS=signoff/r2c_compact.limits.toml \
	  || status=1; \
	$(PIN) signoff run signoff/r2c_compact.toml --only power -D power_run="test=workload +sram_clock_on=1" $(COMPACT_SIGNOFF_FLAGS) \
	  -j $(THREADS) --out $(COMPACT_POWER_ON) > $(COMPACT_CHECKS)/power_clock_on.txt 2>&1 || status=1; \
	grep -E "^[A-Z]+ +power |^SIGNOFF" $(COMPACT_CHECKS)/power_clock_on.txt; \
	$(call compact_power_figures,$(COMPACT_POWER_ON)/report.json,sram_clock_on at 1) || status=1; \
	echo "compact-power: $(compact_verdict)"; \
	exit $$status

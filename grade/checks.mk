#==============================================================================
# checks.mk : own checks, views and power of the 1 GHz grade
#==============================================================================
# Included at the end of grade/grade.mk, after grade/layout.mk. The flow can
# be made again while the checks run, so grade-check-input copies the final
# database, DEF, netlist and stitch log first, and every check reads only
# those copies. GRADE_FLOW=FOLDER points the checks at another build of the
# grade, GRADE_CHECKS and GRADE_VIEWS move their results.

GRADE_CHECKS        ?= $(GRADE)/checks
GRADE_INPUT          = $(GRADE_CHECKS)/input
GRADE_STITCH_LOG    ?= $(GRADE_LOGS)/3_3_place_gp.log
GRADE_VIEWS         ?= $(GRADE_FLOW)/views
GRADE_SIGNOFF       ?= $(BUILD)/signoff/r2c_1g
GRADE_POWER_ON      ?= $(BUILD)/signoff/r2c_1g_clock_on
GRADE_SIGNOFF_FLAGS ?=

GRADE_SDC_STEM      := constraints/r2c_1g
GRADE_RESET_BOUND   := 1000
GRADE_MASKED_KIND   := sram
GRADE_REVISION      := $(METAL_REVISION)
GRADE_PIN_ORDER     := $(PIN_ORDER_REFERENCE)

GRADE_FLOORPLAN_CHECK = R2C_FINISHED=1 R2C_MASKED_GATES=$(GRADE_MASKED_KIND) \
  $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_floorplan.tcl
GRADE_SPARES_CHECK    = $(if $(GRADE_SPARES_CASE),R2C_CASE=$(GRADE_SPARES_CASE)) \
  $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_spares.tcl
GRADE_SCAN_INPUTS     = NETLIST=$(GRADE_INPUT)/r2c.v STITCH_LOG=$(GRADE_INPUT)/3_3_place_gp.log
GRADE_CAPTURE_FLAGS   = --masked-kind $(GRADE_MASKED_KIND)
GRADE_CELL_VARS       = CHECK_ODB=$(GRADE_INPUT)/6_final.odb LOGS=$(GRADE_CHECKS)/logs
GRADE_VIEW_VARS       = VIEWS=$(GRADE_VIEWS) VIEWS_SDC_STEM=$(GRADE_SDC_STEM) VIEWS_RESET_BOUND=$(GRADE_RESET_BOUND)

grade_verdict = $$([ $$status = 0 ] && echo PASS || echo FAIL)

# A bad case passes when its log holds a FAIL line and every text given
# after the log's name.
GRADE_EXPECT_FAIL = expect_fail() { \
  name=$$1; log=$$2; shift 2; missing=""; \
  grep -Eq "^[A-Za-z_ -]+: FAIL" $$log || missing="no FAIL"; \
  for text in "$$@"; do grep -Fq -- "$$text" $$log || missing="$$missing; not reported: $$text"; done; \
  if [ -z "$$missing" ]; then \
    for text in "$$@"; do grep -Fm1 -- "$$text" $$log | cut -c1-200 | sed "s/^/$$name: /"; done | awk '!seen[$$0]++'; \
  else \
    echo "$$name: did not fail as expected ($${missing\#; }), see $$log"; status=1; \
  fi; \
}

.PHONY: grade-reset-paths grade-reset-paths-bad grade-views grade-views-update grade-pin-order grade-check-input grade-final-checks grade-power \
  grade-clock-report grade-slvt-count grade-utilization grade-hold-buffers grade-hold-classes \
  grade-floorplan-check grade-spares-check grade-scan-flush grade-scan-capture grade-sram-clocks \
  grade-revision grade-xcheck grade-views-check grade-structure-checks-bad grade-gate-checks-bad \
  grade-views-check-bad grade-pin-order-bad

#------------------------------------------------------------------------------
# Views of the final database, against the grade's constraints
#------------------------------------------------------------------------------
grade-views:
	mkdir -p $(GRADE_VIEWS)/logs
	$(MAKE) --no-print-directory views RESULTS=$(GRADE_RESULTS) LOGS=$(GRADE_VIEWS)/logs $(GRADE_VIEW_VARS) \
	  VIEWS_MADE_BY="make grade-views"
	$(MAKE) --no-print-directory grade-pin-order

# The committed copies in views/release_1.6, which sign-off holds equal to
# a fresh build
grade-views-update:
	$(MAKE) --no-print-directory views-update VIEWS=$(GRADE_VIEWS) VIEWS_COMMITTED=views/release_1.6

# The grade drops into 1.2's place at the top, so its pin order file must
# be release 1.2's, byte for byte.
GRADE_PIN_ORDER_BUILT ?= $(GRADE_VIEWS)/r2c_pin_order.csv
GRADE_PIN_ORDER_DIFF  ?= $(GRADE_CHECKS)/pin_order.diff

grade-pin-order:
	@status=0; \
	if [ ! -f $(GRADE_PIN_ORDER_BUILT) ]; then \
	  echo "grade-pin-order: FAIL no pin order $(GRADE_PIN_ORDER_BUILT)"; exit 1; \
	fi; \
	work=$(dir $(GRADE_PIN_ORDER_DIFF)); mkdir -p $$work; \
	$(call committed_copy,$(GRADE_PIN_ORDER),$$work/pin_order_reference.csv) \
	  || { echo "grade-pin-order: FAIL no $(GRADE_PIN_ORDER) at $(REFERENCE_COMMIT)"; exit 1; }; \
	diff $$work/pin_order_reference.csv $(GRADE_PIN_ORDER_BUILT) > $(GRADE_PIN_ORDER_DIFF) || status=1; \
	head -6 $(GRADE_PIN_ORDER_DIFF); \
	echo "grade-pin-order: $(grade_verdict) $(GRADE_PIN_ORDER_BUILT), $$(grep -c '^[a-z]*,[0-9]' $(GRADE_PIN_ORDER_BUILT)) ports," \
	  "$$([ $$status = 0 ] && echo equal to || echo differs from) $(GRADE_PIN_ORDER) at $(REFERENCE_COMMIT)"; \
	exit $$status

#------------------------------------------------------------------------------
# Copies of the final database, DEF, netlist and stitch log
#------------------------------------------------------------------------------
# The final folder's netlist and DEF must be the results' own, so that the
# checks, the views and sign-off read one layout.
grade-check-input:
	@rm -rf $(GRADE_INPUT); mkdir -p $(GRADE_INPUT) $(GRADE_CHECKS)/logs
	@for pair in $(GRADE_RESULTS)/6_final.odb:6_final.odb $(GRADE_RESULTS)/6_final.def:6_final.def \
	    $(GRADE_FINAL)/r2c.v:r2c.v $(GRADE_STITCH_LOG):3_3_place_gp.log; do \
	  source=$${pair%%:*}; copy=$(GRADE_INPUT)/$${pair#*:}; \
	  cp $$source $$copy && cmp -s $$source $$copy \
	    || { echo "grade-check-input: FAIL no whole copy of $$source"; exit 1; }; \
	done
	@tail -1 $(GRADE_INPUT)/r2c.v | grep -q '^endmodule' || { echo "grade-check-input: FAIL the netlist is cut short"; exit 1; }
	@cmp -s $(GRADE_INPUT)/r2c.v $(GRADE_RESULTS)/6_final.v && cmp -s $(GRADE_INPUT)/6_final.def $(GRADE_FINAL)/r2c.def \
	  || { echo "grade-check-input: FAIL $(GRADE_FINAL) does not hold the results' netlist and DEF"; exit 1; }
	@cd $(GRADE_INPUT) && sha256sum 6_final.odb 6_final.def r2c.v 3_3_place_gp.log > sha256.txt
	@echo "grade-check-input: PASS $(GRADE_RESULTS) copied to $(GRADE_INPUT)," \
	  "DEF sha256 $$(grep 6_final.def $(GRADE_INPUT)/sha256.txt | cut -c1-16)"

#------------------------------------------------------------------------------
# Own checks on the final database and netlist
#------------------------------------------------------------------------------
# Each check prints one verdict line, grade-NAME: PASS or FAIL; a check
# that ends without one fails here.
GRADE_FINAL_CHECKS := grade-clock-report grade-slvt-count grade-utilization grade-hold-buffers grade-hold-classes \
  grade-floorplan-check grade-spares-check grade-scan-flush grade-scan-capture grade-sram-clocks grade-revision \
  grade-xcheck grade-reset-paths grade-pin-order grade-views-check grade-structure-checks-bad grade-gate-checks-bad \
  grade-views-check-bad grade-pin-order-bad \
  grade-reset-paths-bad

grade-final-checks:
	@$(MAKE) --no-print-directory grade-check-input || { echo "grade-final-checks: FAIL no copy of the grade's layout"; exit 1; }
	@status=0; failed=""; \
	for check in $(GRADE_FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check > $(GRADE_CHECKS)/$$check.log 2>&1 || { status=1; failed="$$failed $$check"; }; \
	  cat $(GRADE_CHECKS)/$$check.log; \
	  grep -Eq "^$$check: (PASS|FAIL)" $(GRADE_CHECKS)/$$check.log \
	    || { echo "$$check: FAIL no verdict, see $(GRADE_CHECKS)/$$check.log"; status=1; }; \
	done; \
	echo "grade-final-checks: $(grade_verdict)$${failed:+, failed:$$failed}"; \
	exit $$status

#------------------------------------------------------------------------------
# Clock arrivals, Vt, utilization, hold buffers
#------------------------------------------------------------------------------
grade-clock-report:
	@status=0; \
	$(MAKE) --no-print-directory clock-report $(GRADE_CELL_VARS) CHECK_EXTRACT=1 CLOCK_SDC=$(GRADE_SDC_STEM)_func.sdc \
	  CLOCK_REPORT=$(GRADE_CHECKS)/clock_report.txt > $(GRADE_CHECKS)/logs/clock_report.log 2>&1 || status=1; \
	grep -E "core_clk: insertion|row bank" $(GRADE_CHECKS)/clock_report.txt; \
	for corner in SS FF; do grep -q "^$$corner core_clk: PASS" $(GRADE_CHECKS)/clock_report.txt || status=1; done; \
	echo "grade-clock-report: $(grade_verdict) SS and FF on extracted wires, $(GRADE_SDC_STEM)_func.sdc"; \
	exit $$status

grade-slvt-count:
	@status=0; $(MAKE) --no-print-directory -s slvt-count $(GRADE_CELL_VARS) || status=1; \
	echo "grade-slvt-count: $(grade_verdict)"; exit $$status

# Utilization and the hold buffers by class are figures without a limit:
# the check passes when the figure is written.
grade-utilization:
	@status=0; $(MAKE) --no-print-directory -s utilization $(GRADE_CELL_VARS) > $(GRADE_CHECKS)/logs/utilization.log 2>&1; \
	grep "^utilization:" $(GRADE_CHECKS)/logs/utilization.log || status=1; \
	echo "grade-utilization: $(grade_verdict) figure only"; exit $$status

grade-hold-buffers:
	@status=0; $(MAKE) --no-print-directory -s hold-buffers $(GRADE_CELL_VARS) > $(GRADE_CHECKS)/logs/hold_buffers.log 2>&1; \
	grep "^hold_buffers: total" $(GRADE_CHECKS)/logs/hold_buffers.log > /dev/null || status=1; \
	grep "^hold_buffers:" $(GRADE_CHECKS)/logs/hold_buffers.log; \
	echo "grade-hold-buffers: $(grade_verdict) figure only"; exit $$status

# Hold buffers within 100 ps of the setup limit by path class, with the
# grade's report on the copied database
grade-hold-classes:
	@status=0; \
	$(MAKE) --no-print-directory grade-classes GRADE_STAGE=routed GRADE_RESULTS=$(GRADE_INPUT) \
	  GRADE_REPORTS=$(GRADE_CHECKS) GRADE_LOGS=$(GRADE_CHECKS)/logs || status=1; \
	sed -n '/^== hold buffers within/,/^hold[0-9]/p' $(GRADE_CHECKS)/routed_classes.txt | grep -v "^hold[0-9]" || status=1; \
	echo "grade-hold-classes: $(grade_verdict) list in $(GRADE_CHECKS)/routed_classes.txt"; exit $$status

#------------------------------------------------------------------------------
# Floorplan, spare cells and metal revision pairs, scan flush and capture
#------------------------------------------------------------------------------
grade-floorplan-check:
	@status=0; R2C_ODB=$(GRADE_INPUT)/6_final.odb $(GRADE_FLOORPLAN_CHECK) > $(GRADE_CHECKS)/logs/floorplan.log 2>&1 || status=1; \
	grep "^check_floorplan:" $(GRADE_CHECKS)/logs/floorplan.log || status=1; \
	echo "grade-floorplan-check: $(grade_verdict) finished database, $(GRADE_MASKED_KIND) gates masked"; exit $$status

# The grade uses no spare cell, so every spare must stay tied. The pairs
# are built by synthesis from the RTL, which sets metal revision 0.
GRADE_SPARES_ODB  ?= $(GRADE_INPUT)/6_final.odb
GRADE_SPARES_LOG  ?= $(GRADE_CHECKS)/logs/spares.log
GRADE_SPARES_CASE ?=

grade-spares-check:
	@status=0; R2C_ODB=$(GRADE_SPARES_ODB) $(GRADE_SPARES_CHECK) > $(GRADE_SPARES_LOG) 2>&1 || status=1; \
	grep "^check_spares:" $(GRADE_SPARES_LOG) || status=1; \
	revision=$$(sed -n 's/^check_spares: \([0-9]*\) of \1 metal revision pairs whole, metal revision \(0x[0-9a-f]*\)$$/\2/p' \
	  $(GRADE_SPARES_LOG)); \
	[ "$$revision" = $(GRADE_REVISION) ] || status=1; \
	echo "grade-spares-check: $(grade_verdict) no spare used, metal revision $${revision:-unread}, expected $(GRADE_REVISION)"; \
	exit $$status

grade-scan-flush:
	@status=0; $(MAKE) --no-print-directory scan-flush $(GRADE_SCAN_INPUTS) SCAN_WORK=$(GRADE_CHECKS)/scan || status=1; \
	echo "grade-scan-flush: $(grade_verdict)"; exit $$status

grade-scan-capture:
	@status=0; $(MAKE) --no-print-directory scan-capture $(GRADE_SCAN_INPUTS) CAPTURE_WORK=$(GRADE_CHECKS)/capture \
	  CAPTURE_FLAGS="$(GRADE_CAPTURE_FLAGS)" || status=1; \
	echo "grade-scan-capture: $(grade_verdict)"; exit $$status

#------------------------------------------------------------------------------
# SRAM clocks, REVISION and CONTROL, reset X check on the netlist
#------------------------------------------------------------------------------
grade-sram-clocks:
	@status=0; $(CHECK_PIN) python3 scripts/sram_clocks.py --simulate $(SIMULATE) --work $(GRADE_CHECKS)/clocks \
	  --netlist $(GRADE_INPUT)/r2c.v || status=1; \
	echo "grade-sram-clocks: $(grade_verdict)"; exit $$status

grade-revision:
	@status=0; $(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $(GRADE_CHECKS)/revision \
	  --netlist $(GRADE_INPUT)/r2c.v --expect $(REVISION) --control 3 || status=1; \
	echo "grade-revision: $(grade_verdict)"; exit $$status

grade-xcheck:
	@status=0; $(CHECK_PIN) python3 scripts/xcheck.py --simulate $(SIMULATE) --work $(GRADE_CHECKS)/xcheck \
	  --netlist $(GRADE_INPUT)/r2c.v || status=1; \
	echo "grade-xcheck: $(grade_verdict)"; exit $$status

#------------------------------------------------------------------------------
# Views read back against the copied database
#------------------------------------------------------------------------------
GRADE_VIEWS_CHECK_VARS = RESULTS=$(GRADE_INPUT) LOGS=$(GRADE_CHECKS)/logs VIEWS_CHECK=$(GRADE_CHECKS)/views \
  $(GRADE_VIEW_VARS)

grade-views-check:
	@status=0; $(MAKE) --no-print-directory views-check $(GRADE_VIEWS_CHECK_VARS) || status=1; \
	echo "grade-views-check: $(grade_verdict) $(GRADE_VIEWS)"; exit $$status

grade-views-check-bad:
	@status=0; $(MAKE) --no-print-directory views-check-bad $(GRADE_VIEWS_CHECK_VARS) || status=1; \
	echo "grade-views-check-bad: $(grade_verdict)"; exit $$status

# Two ports of release 1.2's pin order swapped
grade-pin-order-bad:
	@status=0; bad=$(GRADE_CHECKS)/pin_order_bad; rm -rf $$bad; mkdir -p $$bad; \
	$(GRADE_EXPECT_FAIL); \
	$(call committed_copy,$(GRADE_PIN_ORDER),$$bad/pin_order_reference.csv) || status=1; \
	sed -e 's/,row_tvalid,/,row_swapped,/; s/,row_tready,/,row_tvalid,/; s/,row_swapped,/,row_tready,/' \
	  $$bad/pin_order_reference.csv > $$bad/r2c_pin_order.csv; \
	cmp -s $$bad/pin_order_reference.csv $$bad/r2c_pin_order.csv && { echo "swapped ports: no port was swapped"; status=1; }; \
	$(MAKE) --no-print-directory grade-pin-order GRADE_PIN_ORDER_BUILT=$$bad/r2c_pin_order.csv \
	  GRADE_PIN_ORDER_DIFF=$$bad/pin_order.diff > $$bad/check.log 2>&1; \
	expect_fail "swapped ports" $$bad/check.log "grade-pin-order: FAIL" ",row_tvalid,input" ",row_tready,output"; \
	echo "grade-pin-order-bad: $$([ $$status = 0 ] && echo PASS the check failed on the bad input || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Reset assertion through the synchronizer clears, and its bad input
#------------------------------------------------------------------------------
grade-reset-paths:
	@status=0; $(MAKE) --no-print-directory -s reset-paths RESET_PATHS_ODB=$(GRADE_INPUT)/6_final.odb \
	  RESET_PATHS_SDC=$(GRADE_SDC_STEM)_func.sdc RESET_PATHS_REPORT=$(GRADE_CHECKS)/reset_paths/reset_paths.txt || status=1; \
	echo "grade-reset-paths: $(grade_verdict) SS func on extracted wires, clear arcs followed"; exit $$status

# A slow hclk reset tree: 40 buffers after the hresetn synchronizer
grade-reset-paths-bad:
	@status=0; $(GRADE_EXPECT_FAIL); \
	$(MAKE) --no-print-directory -s reset-paths RESET_PATHS_ODB=$(GRADE_INPUT)/6_final.odb \
	  RESET_PATHS_SDC=$(GRADE_SDC_STEM)_func.sdc RESET_PATHS_REPORT=$(GRADE_CHECKS)/reset_paths_bad/reset_paths.txt \
	  RESET_PATHS_CASE=tests/cases/reset_paths_bad.tcl > /dev/null 2>&1; \
	expect_fail reset_paths_bad $(GRADE_CHECKS)/reset_paths_bad/reset_paths.log \
	  "reset_paths: FAIL" "hresetn: u_ahb.request_q" "over the set_max_delay"; \
	echo "grade-reset-paths-bad: $$([ $$status = 0 ] && echo PASS the bad input failed its check || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Bad inputs of the structure checks
#------------------------------------------------------------------------------
# Release 1.2's floorplan, spare and pair cases on the grade's database, its
# own case of gate test enables (row bank 0's SRAM gate and walker 0's
# register gate swap their SE nets), metal revision bit 0 flipped by
# wiring, which the pairs pass and the revision must not, and the scan
# cases on the grade's netlist. The used-spares cases of release 1.2.1 do
# not apply, as the grade uses no spare cell.
grade-structure-checks-bad:
	@status=0; bad=$(GRADE_CHECKS)/structure_bad; input=$(GRADE_INPUT); rm -rf $$bad; mkdir -p $$bad; \
	$(GRADE_EXPECT_FAIL); \
	\
	R2C_ODB=$$input/6_final.odb R2C_CASE=tests/cases/check_floorplan_bad.tcl $(GRADE_FLOORPLAN_CHECK) > $$bad/floorplan.log 2>&1; \
	expect_fail check_floorplan_bad $$bad/floorplan.log \
	  "FAIL die 0.000 0.000 199.968 289.440, frozen outline" \
	  "FAIL macro u_rowbuf.g_bank\[0\].u_sram.u_macro: a row enters its halo" \
	  "FAIL pin row_tvalid: on the east edge, planned west" \
	  "FAIL setting MAX_ROUTING_LAYER is M9, planned M7"; \
	R2C_ODB=$$input/6_final.odb R2C_CASE=tests/cases/check_floorplan_grade_bad.tcl $(GRADE_FLOORPLAN_CHECK) \
	  > $$bad/floorplan_grade.log 2>&1; \
	expect_fail check_floorplan_grade_bad $$bad/floorplan_grade.log \
	  "FAIL scan_en: gate u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg: scan_en whatever test_mode" \
	  "FAIL scan_en: gate g_walker[0].u_walker.u_clock_gate.u_icg: SE not from scan_en" \
	  "check_floorplan: 2 faults"; \
	\
	for case in check_spares_bad check_pairs_bad; do \
	  R2C_ODB=$$input/6_final.odb R2C_CASE=tests/cases/$$case.tcl $(GRADE_SPARES_CHECK) > $$bad/$$case.log 2>&1; \
	done; \
	expect_fail check_spares_bad $$bad/check_spares_bad.log \
	  "FAIL cluster c0r3: 2 NAND2x1_ASAP7_75t_R, planned 3" \
	  "FAIL cluster c1r2: centre (" \
	  "from cluster c1r"; \
	expect_fail check_pairs_bad $$bad/check_pairs_bad.log \
	  "FAIL metal revision bit 3: no u_tie_high" \
	  "u_tie_high does not abut the buffer" \
	  "6 of 8 metal revision pairs whole, metal revision 0x40"; \
	$(MAKE) --no-print-directory grade-spares-check GRADE_SPARES_CASE=tests/cases/check_revision_bad.tcl \
	  GRADE_SPARES_LOG=$$bad/flipped_spares.log > $$bad/flipped_revision.log 2>&1; \
	expect_fail "flipped revision bit" $$bad/flipped_revision.log \
	  "check_spares: PASS" "metal revision 0x01, expected $(GRADE_REVISION)"; \
	\
	$(MAKE) --no-print-directory checks-bad-inputs $(GRADE_SCAN_INPUTS) BAD_WORK=$$bad/checks \
	  > $$bad/checks_bad_inputs.log 2>&1 || status=1; \
	grep -E "^(bad netlist|bad RTL|checks-bad-inputs)" $$bad/checks_bad_inputs.log | cut -c1-200 \
	  || { echo "checks-bad-inputs: no result, see $$bad/checks_bad_inputs.log"; status=1; }; \
	$(MAKE) --no-print-directory scan-capture-bad $(GRADE_SCAN_INPUTS) CAPTURE_BAD=$$bad/capture \
	  CAPTURE_FLAGS="$(GRADE_CAPTURE_FLAGS)" > $$bad/capture_bad.log 2>&1 || status=1; \
	grep -E "^(good netlist|bad netlist|scan-capture-bad)" $$bad/capture_bad.log | cut -c1-200 \
	  || { echo "scan-capture-bad: no result, see $$bad/capture_bad.log"; status=1; }; \
	python3 grade/bad_netlist.py masked $$input/r2c.v $$bad/netlist_masked.v > $$bad/edit_masked.log 2>&1 \
	  || { echo "masked gates (scan-capture): no bad netlist, $$(tail -1 $$bad/edit_masked.log)"; status=1; }; \
	$(MAKE) --no-print-directory scan-capture NETLIST=$$bad/netlist_masked.v STITCH_LOG=$$input/3_3_place_gp.log \
	  CAPTURE_WORK=$$bad/capture_masked CAPTURE_FLAGS="$(GRADE_CAPTURE_FLAGS)" > $$bad/capture_masked.log 2>&1; \
	expect_fail "masked gates (scan-capture)" $$bad/capture_masked.log \
	  "fault: SE not from scan_en on 1 of 120 gates: g_walker[0].u_walker.u_clock_gate.u_icg (scan_en with test_mode at 1)" \
	  "fault: SE not scan_en ORed with a bit that test_mode masks on 1 of 19 sram gates:" \
	  "u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg (scan_en)"; \
	echo "grade-structure-checks-bad: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Bad inputs of the gate-level checks
#------------------------------------------------------------------------------
# Edits of grade/bad_netlist.py on the grade's netlist, and an output left
# unknown and metal revision bit 0 flipped by scripts/make_bad_netlist.py.
GRADE_BAD_SRAM ?= u_rowbuf.g_bank[5].u_sram

grade-gate-checks-bad:
	@status=0; bad=$(GRADE_CHECKS)/gates_bad; rm -rf $$bad; mkdir -p $$bad; \
	$(GRADE_EXPECT_FAIL); \
	for fault in gate mask reset; do \
	  python3 grade/bad_netlist.py $$fault $(GRADE_INPUT)/r2c.v $$bad/$$fault.v '$(GRADE_BAD_SRAM)' > $$bad/edit_$$fault.log 2>&1 \
	    || { echo "bad netlist ($$fault): not made, $$(tail -1 $$bad/edit_$$fault.log)"; status=1; }; \
	  echo "bad netlist ($$fault): $$(cat $$bad/edit_$$fault.log)"; \
	  $(CHECK_PIN) python3 scripts/sram_clocks.py --simulate $(SIMULATE) --work $$bad/clocks_$$fault \
	    --netlist $$bad/$$fault.v > $$bad/clocks_$$fault.log 2>&1; \
	done; \
	sram='$(GRADE_BAD_SRAM)'; sram=$${sram%.u_sram}; \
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
	python3 scripts/make_bad_netlist.py revision $(GRADE_INPUT)/r2c.v $$bad/revision.v > $$bad/edit_revision.log 2>&1 \
	  || { echo "bad netlist (revision): not made, $$(tail -1 $$bad/edit_revision.log)"; status=1; }; \
	echo "bad netlist (revision): $$(cat $$bad/edit_revision.log)"; \
	$(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $$bad/revision_flipped \
	  --netlist $$bad/revision.v --expect $(REVISION) --control 3 > $$bad/revision_flipped.log 2>&1; \
	expect_fail "bad netlist (revision)" $$bad/revision_flipped.log \
	  "read_revision netlist: FAIL" "read 0x$(FLIPPED_REVISION), expected 0x$(subst _,,$(REVISION))"; \
	python3 scripts/make_bad_netlist.py unknown $(GRADE_INPUT)/r2c.v $$bad/unknown.v > $$bad/edit_unknown.log 2>&1 \
	  || { echo "bad netlist (unknown): not made, $$(tail -1 $$bad/edit_unknown.log)"; status=1; }; \
	$(CHECK_PIN) python3 scripts/xcheck.py --simulate $(SIMULATE) --work $$bad/xcheck_unknown \
	  --netlist $$bad/unknown.v > $$bad/xcheck_unknown.log 2>&1; \
	expect_fail "bad netlist (unknown)" $$bad/xcheck_unknown.log "xcheck netlist: FAIL" "unknown samples (ahb_hresp "; \
	echo "grade-gate-checks-bad: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Power by unit, and the power with sram_clock_on at 1
#------------------------------------------------------------------------------
# Both read sign-off's run of signoff/r2c_1g.toml; the second is its power
# check again on the workload with CONTROL written 0x3, in a folder of its
# own, and is stated, not held to the goal.
grade-power:
	@mkdir -p $(GRADE_CHECKS)
	@status=0; \
	$(MAKE) --no-print-directory -k power-breakdown power-breakdown-bad POWER_ODB=$(GRADE_RESULTS)/6_final.odb \
	  POWER_DIR=$(GRADE_SIGNOFF) POWER_REPORT=$(GRADE_CHECKS)/power_breakdown.txt POWER_BAD=$(GRADE_CHECKS)/power_bad \
	  POWER_LIMITS=signoff/r2c_1g.limits.toml \
	  || status=1; \
	$(PIN) signoff run signoff/r2c_1g.toml --only power -D power_run="test=workload +sram_clock_on=1" $(GRADE_SIGNOFF_FLAGS) \
	  -j $(THREADS) --out $(GRADE_POWER_ON) > $(GRADE_CHECKS)/power_clock_on.txt 2>&1 || status=1; \
	grep -E "power|SIGNOFF" $(GRADE_CHECKS)/power_clock_on.txt; \
	python3 -c 'import json, sys; print("power with sram_clock_on at 1: %.2f mW" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(GRADE_POWER_ON)/report.json || status=1; \
	echo "grade-power: $(grade_verdict)"; \
	exit $$status

#==============================================================================
# base_checks.mk : own checks and power of release 1.5
#==============================================================================
# Included by the Makefile after checks.mk and capture.mk. The main flow can
# be made again while the checks run, so base-check-input copies the final
# database, DEF and netlist, the first global placement and the stitch log
# first, and every check reads only those copies. The views are those of
# make views.

BASE_CHECKS        ?= $(FLOW)/checks
BASE_INPUT          = $(BASE_CHECKS)/input
BASE_STITCH_LOG    ?= $(LOGS)/3_3_place_gp.log
BASE_SIGNOFF       ?= $(BUILD)/signoff/r2c
BASE_POWER_ON      ?= $(BUILD)/signoff/r2c_clock_on
BASE_SIGNOFF_FLAGS ?=

BASE_MASKED_KIND   := sram

BASE_FLOORPLAN_CHECK = R2C_MASKED_GATES=$(BASE_MASKED_KIND) $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_floorplan.tcl
BASE_SPARES_CHECK    = $(if $(BASE_SPARES_CASE),R2C_CASE=$(BASE_SPARES_CASE)) \
  $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_spares.tcl
BASE_SCAN_INPUTS     = NETLIST=$(BASE_INPUT)/r2c.v STITCH_LOG=$(BASE_INPUT)/3_3_place_gp.log
BASE_CAPTURE_FLAGS   = --masked-kind $(BASE_MASKED_KIND)
BASE_CELL_VARS       = CHECK_ODB=$(BASE_INPUT)/6_final.odb LOGS=$(BASE_CHECKS)/logs

base_verdict = $$([ $$status = 0 ] && echo PASS || echo FAIL)

# A bad case passes when its log holds a FAIL line and every text given
# after the log's name.
BASE_EXPECT_FAIL = expect_fail() { \
  name=$$1; log=$$2; shift 2; missing=""; \
  grep -Eq "^[A-Za-z_ -]+: FAIL" $$log || missing="no FAIL"; \
  for text in "$$@"; do grep -Fq -- "$$text" $$log || missing="$$missing; not reported: $$text"; done; \
  if [ -z "$$missing" ]; then \
    for text in "$$@"; do grep -Fm1 -- "$$text" $$log | cut -c1-200 | sed "s/^/$$name: /"; done | awk '!seen[$$0]++'; \
  else \
    echo "$$name: did not fail as expected ($${missing\#; }), see $$log"; status=1; \
  fi; \
}

.PHONY: base-reset-paths base-reset-paths-bad base-check-input base-final-checks base-power base-clock-report base-slvt-count base-utilization \
  base-hold-buffers base-routed-timing base-floorplan-check base-spares-check base-scan-flush base-scan-capture \
  base-sram-clocks base-revision base-xcheck base-pin-order base-views-check base-spares-check-bad \
  base-structure-checks-bad base-gate-checks-bad base-views-check-bad base-pin-order-bad

#------------------------------------------------------------------------------
# Copies of the final database, DEF, netlist and stitch log
#------------------------------------------------------------------------------
# The final folder's netlist and DEF must be the results' own, so that the
# checks, the views and sign-off read one layout.
base-check-input:
	@rm -rf $(BASE_INPUT); mkdir -p $(BASE_INPUT) $(BASE_CHECKS)/logs
	@for pair in $(RESULTS)/6_final.odb:6_final.odb $(RESULTS)/6_final.def:6_final.def $(FINAL)/r2c.v:r2c.v \
	    $(RESULTS)/3_3_place_gp.odb:3_3_place_gp.odb $(BASE_STITCH_LOG):3_3_place_gp.log; do \
	  source=$${pair%%:*}; copy=$(BASE_INPUT)/$${pair#*:}; \
	  cp $$source $$copy && cmp -s $$source $$copy \
	    || { echo "base-check-input: FAIL no whole copy of $$source"; exit 1; }; \
	done
	@tail -1 $(BASE_INPUT)/r2c.v | grep -q '^endmodule' || { echo "base-check-input: FAIL the netlist is cut short"; exit 1; }
	@cmp -s $(BASE_INPUT)/r2c.v $(RESULTS)/6_final.v && cmp -s $(BASE_INPUT)/6_final.def $(FINAL)/r2c.def \
	  || { echo "base-check-input: FAIL $(FINAL) does not hold the results' netlist and DEF"; exit 1; }
	@cd $(BASE_INPUT) && sha256sum 6_final.odb 6_final.def r2c.v 3_3_place_gp.odb 3_3_place_gp.log > sha256.txt
	@echo "base-check-input: PASS $(RESULTS) copied to $(BASE_INPUT)," \
	  "DEF sha256 $$(grep 6_final.def $(BASE_INPUT)/sha256.txt | cut -c1-16)"

#------------------------------------------------------------------------------
# Own checks on the final database and netlist
#------------------------------------------------------------------------------
# Each check prints one verdict line, base-NAME: PASS or FAIL; a check that
# ends without one fails here.
BASE_FINAL_CHECKS := base-clock-report base-slvt-count base-utilization base-hold-buffers base-routed-timing \
  base-floorplan-check base-spares-check base-scan-flush base-scan-capture base-sram-clocks base-revision \
  base-xcheck base-reset-paths base-pin-order base-views-check base-spares-check-bad base-structure-checks-bad \
  base-gate-checks-bad base-views-check-bad base-pin-order-bad \
  base-reset-paths-bad

base-final-checks:
	@$(MAKE) --no-print-directory base-check-input || { echo "base-final-checks: FAIL no copy of release 1.5's layout"; exit 1; }
	@status=0; failed=""; \
	for check in $(BASE_FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check > $(BASE_CHECKS)/$$check.log 2>&1 || { status=1; failed="$$failed $$check"; }; \
	  cat $(BASE_CHECKS)/$$check.log; \
	  grep -Eq "^$$check: (PASS|FAIL)" $(BASE_CHECKS)/$$check.log \
	    || { echo "$$check: FAIL no verdict, see $(BASE_CHECKS)/$$check.log"; status=1; }; \
	done; \
	echo "base-final-checks: $(base_verdict)$${failed:+, failed:$$failed}"; \
	exit $$status

#------------------------------------------------------------------------------
# Clock arrivals, Vt, utilization, hold buffers, routed timing
#------------------------------------------------------------------------------
base-clock-report:
	@status=0; \
	$(MAKE) --no-print-directory clock-report $(BASE_CELL_VARS) CHECK_EXTRACT=1 \
	  CLOCK_REPORT=$(BASE_CHECKS)/clock_report.txt > $(BASE_CHECKS)/logs/clock_report.log 2>&1 || status=1; \
	grep -E "core_clk: insertion|row bank" $(BASE_CHECKS)/clock_report.txt; \
	for corner in SS FF; do grep -q "^$$corner core_clk: PASS" $(BASE_CHECKS)/clock_report.txt || status=1; done; \
	echo "base-clock-report: $(base_verdict) SS and FF on extracted wires, $(CLOCK_SDC)"; \
	exit $$status

base-slvt-count:
	@status=0; $(MAKE) --no-print-directory -s slvt-count $(BASE_CELL_VARS) || status=1; \
	echo "base-slvt-count: $(base_verdict)"; exit $$status

# Utilization, hold buffers and the routed timing are figures without a
# limit here: the check passes when the figure is written.
base-utilization:
	@status=0; $(MAKE) --no-print-directory -s utilization $(BASE_CELL_VARS) > $(BASE_CHECKS)/logs/utilization.log 2>&1; \
	grep "^utilization:" $(BASE_CHECKS)/logs/utilization.log || status=1; \
	echo "base-utilization: $(base_verdict) figure only"; exit $$status

base-hold-buffers:
	@status=0; $(MAKE) --no-print-directory -s hold-buffers $(BASE_CELL_VARS) > $(BASE_CHECKS)/logs/hold_buffers.log 2>&1; \
	grep "^hold_buffers: total" $(BASE_CHECKS)/logs/hold_buffers.log > /dev/null || status=1; \
	grep "^hold_buffers:" $(BASE_CHECKS)/logs/hold_buffers.log; \
	echo "base-hold-buffers: $(base_verdict) figure only"; exit $$status

base-routed-timing:
	@status=0; rm -f $(BASE_CHECKS)/routed_timing_*.txt; \
	$(MAKE) --no-print-directory -s routed-timing RESULTS=$(BASE_INPUT) REPORTS=$(BASE_CHECKS) LOGS=$(BASE_CHECKS)/logs || status=1; \
	for corner in SS FF; do [ -s $(BASE_CHECKS)/routed_timing_$$corner.txt ] || status=1; done; \
	echo "base-routed-timing: $(base_verdict) figure only, SS and FF in $(BASE_CHECKS)"; exit $$status

#------------------------------------------------------------------------------
# Floorplan, spare cells and metal revision pairs, scan flush and capture
#------------------------------------------------------------------------------
# The first global placement as the flow checks it, then the finished
# database
base-floorplan-check:
	@status=0; \
	R2C_ODB=$(BASE_INPUT)/3_3_place_gp.odb $(BASE_FLOORPLAN_CHECK) > $(BASE_CHECKS)/logs/floorplan_placed.log 2>&1 || status=1; \
	grep "^check_floorplan:" $(BASE_CHECKS)/logs/floorplan_placed.log || status=1; \
	R2C_ODB=$(BASE_INPUT)/6_final.odb R2C_FINISHED=1 $(BASE_FLOORPLAN_CHECK) > $(BASE_CHECKS)/logs/floorplan.log 2>&1 || status=1; \
	grep "^check_floorplan:" $(BASE_CHECKS)/logs/floorplan.log || status=1; \
	echo "base-floorplan-check: $(base_verdict) first global placement and finished database, $(BASE_MASKED_KIND) gates masked"; \
	exit $$status

# Release 1.5 uses no spare cell, so every spare must stay tied. The pairs
# are built by synthesis from the RTL, which sets metal revision 0.
BASE_SPARES_ODB  ?= $(BASE_INPUT)/6_final.odb
BASE_SPARES_LOG  ?= $(BASE_CHECKS)/logs/spares.log
BASE_SPARES_CASE ?=

base-spares-check:
	@status=0; R2C_ODB=$(BASE_SPARES_ODB) $(BASE_SPARES_CHECK) > $(BASE_SPARES_LOG) 2>&1 || status=1; \
	grep "^check_spares:" $(BASE_SPARES_LOG) || status=1; \
	revision=$$(sed -n 's/^check_spares: \([0-9]*\) of \1 metal revision pairs whole, metal revision \(0x[0-9a-f]*\)$$/\2/p' \
	  $(BASE_SPARES_LOG)); \
	[ "$$revision" = $(METAL_REVISION) ] || status=1; \
	echo "base-spares-check: $(base_verdict) no spare used, metal revision $${revision:-unread}, expected $(METAL_REVISION)"; \
	exit $$status

base-scan-flush:
	@status=0; $(MAKE) --no-print-directory scan-flush $(BASE_SCAN_INPUTS) SCAN_WORK=$(BASE_CHECKS)/scan || status=1; \
	echo "base-scan-flush: $(base_verdict)"; exit $$status

base-scan-capture:
	@status=0; $(MAKE) --no-print-directory scan-capture $(BASE_SCAN_INPUTS) CAPTURE_WORK=$(BASE_CHECKS)/capture \
	  CAPTURE_FLAGS="$(BASE_CAPTURE_FLAGS)" || status=1; \
	echo "base-scan-capture: $(base_verdict)"; exit $$status

#------------------------------------------------------------------------------
# SRAM clocks, REVISION and CONTROL, reset X check
#------------------------------------------------------------------------------
base-sram-clocks:
	@status=0; $(CHECK_PIN) python3 scripts/sram_clocks.py --simulate $(SIMULATE) --work $(BASE_CHECKS)/clocks \
	  --netlist $(BASE_INPUT)/r2c.v || status=1; \
	echo "base-sram-clocks: $(base_verdict)"; exit $$status

# On the RTL and on the final netlist
base-revision:
	@status=0; mkdir -p $(BASE_CHECKS); printf '%s\n' $(RTL_FILES) > $(BASE_CHECKS)/rtl.list; \
	$(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $(BASE_CHECKS)/revision_rtl \
	  --sources $(BASE_CHECKS)/rtl.list --expect $(REVISION) --control 3 || status=1; \
	$(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $(BASE_CHECKS)/revision \
	  --netlist $(BASE_INPUT)/r2c.v --expect $(REVISION) --control 3 || status=1; \
	echo "base-revision: $(base_verdict) RTL and final netlist"; exit $$status

# The RTL, the synthesized netlist and the RTL from BUS_WAIT as make xcheck
# runs them, then the final netlist
base-xcheck:
	@status=0; \
	$(MAKE) --no-print-directory xcheck CHECKS=$(BASE_CHECKS) || status=1; \
	$(CHECK_PIN) python3 scripts/xcheck.py --simulate $(SIMULATE) --work $(BASE_CHECKS)/xcheck_final \
	  --netlist $(BASE_INPUT)/r2c.v || status=1; \
	echo "base-xcheck: $(base_verdict) RTL, synthesized and final netlist"; exit $$status

#------------------------------------------------------------------------------
# Reset assertion through the synchronizer clears, and its bad input
#------------------------------------------------------------------------------
base-reset-paths:
	@status=0; $(MAKE) --no-print-directory -s reset-paths RESET_PATHS_ODB=$(BASE_INPUT)/6_final.odb \
	  RESET_PATHS_SDC=constraints/r2c_func.sdc RESET_PATHS_REPORT=$(BASE_CHECKS)/reset_paths/reset_paths.txt || status=1; \
	echo "base-reset-paths: $(base_verdict) SS func on extracted wires, clear arcs followed"; exit $$status

# A slow hclk reset tree: 40 buffers after the hresetn synchronizer
base-reset-paths-bad:
	@status=0; $(BASE_EXPECT_FAIL); \
	$(MAKE) --no-print-directory -s reset-paths RESET_PATHS_ODB=$(BASE_INPUT)/6_final.odb \
	  RESET_PATHS_SDC=constraints/r2c_func.sdc RESET_PATHS_REPORT=$(BASE_CHECKS)/reset_paths_bad/reset_paths.txt \
	  RESET_PATHS_CASE=tests/cases/reset_paths_bad.tcl > /dev/null 2>&1; \
	expect_fail reset_paths_bad $(BASE_CHECKS)/reset_paths_bad/reset_paths.log \
	  "reset_paths: FAIL" "hresetn: u_ahb.request_q" "over the set_max_delay"; \
	echo "base-reset-paths-bad: $$([ $$status = 0 ] && echo PASS the bad input failed its check || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Pin order and abstract of release 1.2
#------------------------------------------------------------------------------
# Release 1.5 keeps 1.2's place at the top, so its pin order file and LEF
# must be the committed ones, byte for byte.
BASE_PIN_ORDER_BUILT ?= $(VIEWS)/r2c_pin_order.csv
BASE_LEF_BUILT       ?= $(VIEWS)/r2c.lef
BASE_PIN_ORDER_WORK  ?= $(BASE_CHECKS)/pin_order

base-pin-order:
	@status=0; work=$(BASE_PIN_ORDER_WORK); rm -rf $$work; mkdir -p $$work; \
	for view in pin_order:$(PIN_ORDER_REFERENCE):$(BASE_PIN_ORDER_BUILT) abstract:$(LEF_REFERENCE):$(BASE_LEF_BUILT); do \
	  name=$${view%%:*}; rest=$${view#*:}; reference=$${rest%%:*}; built=$${rest#*:}; \
	  [ -f $$built ] || { echo "base-pin-order: FAIL no $$name $$built"; exit 1; }; \
	  $(call committed_copy,$$reference,$$work/$$name.reference) \
	    || { echo "base-pin-order: FAIL no $$reference at $(REFERENCE_COMMIT)"; exit 1; }; \
	  if diff $$work/$$name.reference $$built > $$work/$$name.diff; then \
	    echo "$$name: $$built equal to $$reference at $(REFERENCE_COMMIT)"; \
	  else \
	    head -6 $$work/$$name.diff; echo "$$name: $$built differs from $$reference at $(REFERENCE_COMMIT)"; status=1; \
	  fi; \
	done; \
	echo "base-pin-order: $(base_verdict) $$(grep -c '^[a-z]*,[0-9]' $(BASE_PIN_ORDER_BUILT)) ports"; \
	exit $$status

#------------------------------------------------------------------------------
# Views read back against the copied database
#------------------------------------------------------------------------------
BASE_VIEWS_CHECK_VARS = RESULTS=$(BASE_INPUT) LOGS=$(BASE_CHECKS)/logs VIEWS_CHECK=$(BASE_CHECKS)/views

base-views-check:
	@status=0; $(MAKE) --no-print-directory views-check $(BASE_VIEWS_CHECK_VARS) || status=1; \
	echo "base-views-check: $(base_verdict) $(VIEWS)"; exit $$status

base-views-check-bad:
	@status=0; $(MAKE) --no-print-directory views-check-bad $(BASE_VIEWS_CHECK_VARS) || status=1; \
	echo "base-views-check-bad: $(base_verdict)"; exit $$status

# Two ports of the built pin order swapped, and row_tvalid's pin moved in a
# copy of the built LEF
base-pin-order-bad:
	@status=0; bad=$(BASE_CHECKS)/pin_order_bad; rm -rf $$bad; mkdir -p $$bad; \
	$(BASE_EXPECT_FAIL); \
	sed -e 's/,row_tvalid,/,row_swapped,/; s/,row_tready,/,row_tvalid,/; s/,row_swapped,/,row_tready,/' \
	  $(BASE_PIN_ORDER_BUILT) > $$bad/r2c_pin_order.csv; \
	cmp -s $(BASE_PIN_ORDER_BUILT) $$bad/r2c_pin_order.csv && { echo "swapped ports: no port was swapped"; status=1; }; \
	$(MAKE) --no-print-directory base-pin-order BASE_PIN_ORDER_BUILT=$$bad/r2c_pin_order.csv \
	  BASE_PIN_ORDER_WORK=$$bad/swapped > $$bad/swapped.log 2>&1; \
	expect_fail "swapped ports" $$bad/swapped.log "base-pin-order: FAIL" "pin_order: $$bad/r2c_pin_order.csv differs" \
	  ",row_tvalid,input" ",row_tready,output"; \
	sed '/^  PIN row_tvalid$$/,/^  END row_tvalid$$/s/^\( *RECT  *\)0 /\11.08 /' $(BASE_LEF_BUILT) > $$bad/r2c.lef; \
	cmp -s $(BASE_LEF_BUILT) $$bad/r2c.lef && { echo "moved pin: no pin was moved"; status=1; }; \
	$(MAKE) --no-print-directory base-pin-order BASE_LEF_BUILT=$$bad/r2c.lef \
	  BASE_PIN_ORDER_WORK=$$bad/moved > $$bad/moved.log 2>&1; \
	expect_fail "moved pin" $$bad/moved.log "base-pin-order: FAIL" "abstract: $$bad/r2c.lef differs"; \
	echo "base-pin-order-bad: $$([ $$status = 0 ] && echo PASS the check failed on every bad input || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Bad inputs of the structure checks
#------------------------------------------------------------------------------
# Release 1.2's spare and pair cases on the copied database, and metal
# revision bit 0 flipped by wiring, which the pairs pass and the revision
# must not
base-spares-check-bad:
	@status=0; bad=$(BASE_CHECKS)/spares_bad; rm -rf $$bad; mkdir -p $$bad; \
	$(BASE_EXPECT_FAIL); \
	$(MAKE) --no-print-directory spares-check-bad SPARES_ODB=$(BASE_INPUT)/6_final.odb SPARES_BAD=$$bad/cases || status=1; \
	$(MAKE) --no-print-directory base-spares-check BASE_SPARES_CASE=tests/cases/check_revision_bad.tcl \
	  BASE_SPARES_LOG=$$bad/flipped_spares.log > $$bad/flipped_revision.log 2>&1; \
	expect_fail "flipped revision bit" $$bad/flipped_revision.log \
	  "check_spares: PASS" "metal revision 0x01, expected $(METAL_REVISION)"; \
	echo "base-spares-check-bad: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

# Release 1.2's floorplan case and the grade's case of gate test enables
# (row bank 0's SRAM gate and walker 0's register gate swap their SE nets)
# on the finished database, and the scan cases on the final netlist. The
# used-spares cases of release 1.2.1 do not apply, as release 1.5 uses no
# spare cell.
base-structure-checks-bad:
	@status=0; bad=$(BASE_CHECKS)/structure_bad; input=$(BASE_INPUT); rm -rf $$bad; mkdir -p $$bad; \
	$(BASE_EXPECT_FAIL); \
	\
	R2C_ODB=$$input/6_final.odb R2C_FINISHED=1 R2C_CASE=tests/cases/check_floorplan_bad.tcl $(BASE_FLOORPLAN_CHECK) \
	  > $$bad/floorplan.log 2>&1; \
	expect_fail check_floorplan_bad $$bad/floorplan.log \
	  "FAIL die 0.000 0.000 199.968 289.440, frozen outline" \
	  "FAIL macro u_rowbuf.g_bank\[0\].u_sram.u_macro: a row enters its halo" \
	  "FAIL pin row_tvalid: on the east edge, planned west" \
	  "FAIL setting MAX_ROUTING_LAYER is M9, planned M7"; \
	R2C_ODB=$$input/6_final.odb R2C_FINISHED=1 R2C_CASE=tests/cases/check_floorplan_grade_bad.tcl $(BASE_FLOORPLAN_CHECK) \
	  > $$bad/floorplan_gates.log 2>&1; \
	expect_fail check_floorplan_grade_bad $$bad/floorplan_gates.log \
	  "FAIL scan_en: gate u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg: scan_en whatever test_mode" \
	  "FAIL scan_en: gate g_walker[0].u_walker.u_clock_gate.u_icg: SE not from scan_en" \
	  "check_floorplan: 2 faults"; \
	\
	$(MAKE) --no-print-directory checks-bad-inputs $(BASE_SCAN_INPUTS) BAD_WORK=$$bad/checks \
	  > $$bad/checks_bad_inputs.log 2>&1 || status=1; \
	grep -E "^(bad netlist|bad RTL|checks-bad-inputs)" $$bad/checks_bad_inputs.log | cut -c1-200 \
	  || { echo "checks-bad-inputs: no result, see $$bad/checks_bad_inputs.log"; status=1; }; \
	$(MAKE) --no-print-directory scan-capture-bad $(BASE_SCAN_INPUTS) CAPTURE_BAD=$$bad/capture \
	  CAPTURE_FLAGS="$(BASE_CAPTURE_FLAGS)" > $$bad/capture_bad.log 2>&1 || status=1; \
	grep -E "^(good netlist|bad netlist|scan-capture-bad)" $$bad/capture_bad.log | cut -c1-200 \
	  || { echo "scan-capture-bad: no result, see $$bad/capture_bad.log"; status=1; }; \
	python3 grade/bad_netlist.py masked $$input/r2c.v $$bad/netlist_masked.v > $$bad/edit_masked.log 2>&1 \
	  || { echo "masked gates (scan-capture): no bad netlist, $$(tail -1 $$bad/edit_masked.log)"; status=1; }; \
	$(MAKE) --no-print-directory scan-capture NETLIST=$$bad/netlist_masked.v STITCH_LOG=$$input/3_3_place_gp.log \
	  CAPTURE_WORK=$$bad/capture_masked CAPTURE_FLAGS="$(BASE_CAPTURE_FLAGS)" > $$bad/capture_masked.log 2>&1; \
	expect_fail "masked gates (scan-capture)" $$bad/capture_masked.log \
	  "fault: SE not from scan_en on 1 of 120 gates: g_walker[0].u_walker.u_clock_gate.u_icg (scan_en with test_mode at 1)" \
	  "fault: SE not scan_en ORed with a bit that test_mode masks on 1 of 19 sram gates:" \
	  "u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg (scan_en)"; \
	echo "base-structure-checks-bad: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Bad inputs of the gate-level checks
#------------------------------------------------------------------------------
# Edits of grade/bad_netlist.py on the final netlist, and an output left
# unknown and metal revision bit 0 flipped by scripts/make_bad_netlist.py
BASE_BAD_SRAM ?= u_rowbuf.g_bank[5].u_sram

base-gate-checks-bad:
	@status=0; bad=$(BASE_CHECKS)/gates_bad; rm -rf $$bad; mkdir -p $$bad; \
	$(BASE_EXPECT_FAIL); \
	for fault in gate mask reset; do \
	  python3 grade/bad_netlist.py $$fault $(BASE_INPUT)/r2c.v $$bad/$$fault.v '$(BASE_BAD_SRAM)' > $$bad/edit_$$fault.log 2>&1 \
	    || { echo "bad netlist ($$fault): not made, $$(tail -1 $$bad/edit_$$fault.log)"; status=1; }; \
	  echo "bad netlist ($$fault): $$(cat $$bad/edit_$$fault.log)"; \
	  $(CHECK_PIN) python3 scripts/sram_clocks.py --simulate $(SIMULATE) --work $$bad/clocks_$$fault \
	    --netlist $$bad/$$fault.v > $$bad/clocks_$$fault.log 2>&1; \
	done; \
	sram='$(BASE_BAD_SRAM)'; sram=$${sram%.u_sram}; \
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
	python3 scripts/make_bad_netlist.py revision $(BASE_INPUT)/r2c.v $$bad/revision.v > $$bad/edit_revision.log 2>&1 \
	  || { echo "bad netlist (revision): not made, $$(tail -1 $$bad/edit_revision.log)"; status=1; }; \
	echo "bad netlist (revision): $$(cat $$bad/edit_revision.log)"; \
	$(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $$bad/revision_flipped \
	  --netlist $$bad/revision.v --expect $(REVISION) --control 3 > $$bad/revision_flipped.log 2>&1; \
	expect_fail "bad netlist (revision)" $$bad/revision_flipped.log \
	  "read_revision netlist: FAIL" "read 0x$(FLIPPED_REVISION), expected 0x$(subst _,,$(REVISION))"; \
	python3 scripts/make_bad_netlist.py unknown $(BASE_INPUT)/r2c.v $$bad/unknown.v > $$bad/edit_unknown.log 2>&1 \
	  || { echo "bad netlist (unknown): not made, $$(tail -1 $$bad/edit_unknown.log)"; status=1; }; \
	$(CHECK_PIN) python3 scripts/xcheck.py --simulate $(SIMULATE) --work $$bad/xcheck_unknown \
	  --netlist $$bad/unknown.v > $$bad/xcheck_unknown.log 2>&1; \
	expect_fail "bad netlist (unknown)" $$bad/xcheck_unknown.log "xcheck netlist: FAIL" "unknown samples (ahb_hresp "; \
	echo "base-gate-checks-bad: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Power by unit, and the power with sram_clock_on at 1
#------------------------------------------------------------------------------
# Both read sign-off's run of signoff/r2c.toml; the second is its power
# check again on the workload with CONTROL written 0x3, in a folder of its
# own, and is stated, not held to the goal.
base-power:
	@mkdir -p $(BASE_CHECKS)
	@status=0; \
	$(MAKE) --no-print-directory -k power-breakdown power-breakdown-bad POWER_ODB=$(RESULTS)/6_final.odb \
	  POWER_DIR=$(BASE_SIGNOFF) POWER_REPORT=$(BASE_CHECKS)/power_breakdown.txt POWER_BAD=$(BASE_CHECKS)/power_bad \
	  POWER_LIMITS=signoff/r2c.limits.toml \
	  || status=1; \
	$(PIN) signoff run signoff/r2c.toml --only power -D power_run="test=workload +sram_clock_on=1" $(BASE_SIGNOFF_FLAGS) \
	  -j $(THREADS) --out $(BASE_POWER_ON) > $(BASE_CHECKS)/power_clock_on.txt 2>&1 || status=1; \
	grep -E "power|SIGNOFF" $(BASE_CHECKS)/power_clock_on.txt; \
	python3 -c 'import json, sys; print("power with sram_clock_on at 1: %.2f mW" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(BASE_POWER_ON)/report.json || status=1; \
	echo "base-power: $(base_verdict)"; \
	exit $$status

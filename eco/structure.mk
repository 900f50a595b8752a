#==============================================================================
# structure.mk : scan, floorplan and spare checks of the ECO
#==============================================================================
# Included by eco/eco.mk. Each target first copies the ECO's final database
# and netlist into its own folder, because the ECO build can be made again
# while the checks run. The chains are release 1.2's, so the stitch log is
# the 1.2 build's. Variables are set with = because make --eval reads this
# file before the Makefile.

ECO_USED_SPARES   = $(R2C_ROOT)/eco/used_spares.txt
ECO_MASKED_KIND   = sram
ECO_STITCH_LOG    = $(LOGS)/3_3_place_gp.log
ECO_STRUCTURE     = $(ECO_CHECKS)/structure
ECO_STRUCTURE_BAD = $(ECO_CHECKS)/structure_bad

ECO_FLOORPLAN_CHECK = R2C_FINISHED=1 R2C_MASKED_GATES=$(ECO_MASKED_KIND) \
  $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_floorplan.tcl
ECO_SPARES_CHECK    = $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/check_spares.tcl
ECO_SCAN_FLAGS      = --used-spares $(ECO_USED_SPARES)
ECO_CAPTURE_FLAGS   = --used-spares $(ECO_USED_SPARES) --masked-kind $(ECO_MASKED_KIND)

# The sub-makes' scan targets on a netlist folder's copies
ECO_SCAN_INPUTS = NETLIST=$(1)/input/r2c.v STITCH_LOG=$(1)/input/3_3_place_gp.log

define eco_structure_inputs
	@rm -rf $(1)
	@mkdir -p $(1)/input
	@cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/r2c.v $(ECO_STITCH_LOG) $(1)/input/
	@cd $(1)/input && sha256sum 6_final.odb r2c.v 3_3_place_gp.log > sha256.txt
endef

.PHONY: eco-structure-checks eco-structure-checks-bad

#------------------------------------------------------------------------------
# Floorplan, spare, scan flush and scan capture checks
#------------------------------------------------------------------------------
eco-structure-checks:
	$(call eco_structure_inputs,$(ECO_STRUCTURE))
	@work=$(ECO_STRUCTURE); input=$$work/input; \
	floorplan=PASS; spares=PASS; flush=PASS; capture=PASS; \
	echo "database $(ECO_RESULTS)/6_final.odb, netlist $(ECO_FINAL)/r2c.v, copied to $$input"; \
	R2C_ODB=$$input/6_final.odb $(ECO_FLOORPLAN_CHECK) > $$work/floorplan.log 2>&1 || floorplan=FAIL; \
	grep "^check_floorplan:" $$work/floorplan.log || { echo "check_floorplan: no verdict, see $$work/floorplan.log"; floorplan=FAIL; }; \
	R2C_ODB=$$input/6_final.odb R2C_USED_SPARES=$(ECO_USED_SPARES) $(ECO_SPARES_CHECK) > $$work/spares.log 2>&1 || spares=FAIL; \
	grep "^check_spares:" $$work/spares.log || { echo "check_spares: no verdict, see $$work/spares.log"; spares=FAIL; }; \
	$(MAKE) --no-print-directory scan-flush $(call ECO_SCAN_INPUTS,$$work) SCAN_WORK=$$work/scan \
	  SCAN_FLAGS="$(ECO_SCAN_FLAGS)" || flush=FAIL; \
	$(MAKE) --no-print-directory scan-capture $(call ECO_SCAN_INPUTS,$$work) CAPTURE_WORK=$$work/capture \
	  CAPTURE_FLAGS="$(ECO_CAPTURE_FLAGS)" || capture=FAIL; \
	verdict=$$([ $$floorplan$$spares$$flush$$capture = PASSPASSPASSPASS ] && echo PASS || echo FAIL); \
	echo "eco-structure-checks: $$verdict check-floorplan $$floorplan, spares-check $$spares," \
	  "scan-flush $$flush, scan-capture $$capture"; \
	[ $$verdict = PASS ]

#------------------------------------------------------------------------------
# Bad inputs against the ECO, each of which must fail its check
#------------------------------------------------------------------------------
# Release 1.2's bad cases run on the ECO with its inputs, beside three of
# the ECO's own: gate test enables that break sram_clock_on (in the
# database and in the netlist), and a used-spares list that leaves out the
# used spare flop and names an unused flop and a cell that does not exist.
# A case passes only when its check fails with every fault given after it.
eco-structure-checks-bad:
	$(call eco_structure_inputs,$(ECO_STRUCTURE_BAD))
	@bad=$(ECO_STRUCTURE_BAD); input=$$bad/input; status=0; \
	expect_fail() { \
	  name=$$1; log=$$2; shift 2; missing=""; \
	  grep -Eq "^(check_floorplan|check_spares|scan-flush|scan-capture): FAIL" $$log || missing="no FAIL"; \
	  for text in "$$@"; do grep -Fq -- "$$text" $$log || missing="$$missing; not reported: $$text"; done; \
	  if [ -z "$$missing" ]; then \
	    for text in "$$@"; do grep -Fm1 -- "$$text" $$log | cut -c1-200 | sed "s/^/$$name: /"; done | awk '!seen[$$0]++'; \
	  else \
	    echo "$$name: did not fail as expected ($${missing#; }), see $$log"; status=1; \
	  fi; \
	}; \
	\
	sed '/^spare_c2r7_dffhqnx1_r_20$$/d' $(ECO_USED_SPARES) > $$bad/used_spares_bad.txt; \
	printf '%s\n' spare_c2r7_dffhqnx1_r_21 spare_c2r7_nand2x1_r_99 >> $$bad/used_spares_bad.txt; \
	\
	R2C_ODB=$$input/6_final.odb R2C_CASE=tests/cases/check_floorplan_bad.tcl $(ECO_FLOORPLAN_CHECK) > $$bad/floorplan.log 2>&1; \
	expect_fail check_floorplan_bad $$bad/floorplan.log \
	  "FAIL die 0.000 0.000 199.968 289.440, frozen outline" \
	  "FAIL macro u_rowbuf.g_bank\[0\].u_sram.u_macro: a row enters its halo" \
	  "FAIL pin row_tvalid: on the east edge, planned west" \
	  "FAIL setting MAX_ROUTING_LAYER is M9, planned M7"; \
	R2C_ODB=$$input/6_final.odb R2C_CASE=tests/cases/check_floorplan_eco_bad.tcl $(ECO_FLOORPLAN_CHECK) \
	  > $$bad/floorplan_eco.log 2>&1; \
	register=$$(sed -n 's/^check_floorplan_eco_bad: gate \(.*\) on sram_clock_on$$/\1/p' $$bad/floorplan_eco.log); \
	expect_fail check_floorplan_eco_bad $$bad/floorplan_eco.log \
	  "FAIL scan_en: gate u_schema.u_sram.u_clock_gate.u_icg: not scan_en with test_mode at 1" \
	  "FAIL scan_en: gate u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg: scan_en whatever test_mode" \
	  "FAIL scan_en: gate $${register:-(none edited)}: SE not from scan_en" \
	  "check_floorplan: 3 faults"; \
	\
	for case in check_spares_bad check_pairs_bad; do \
	  R2C_ODB=$$input/6_final.odb R2C_CASE=tests/cases/$$case.tcl R2C_USED_SPARES=$(ECO_USED_SPARES) $(ECO_SPARES_CHECK) \
	    > $$bad/$$case.log 2>&1; \
	done; \
	expect_fail check_spares_bad $$bad/check_spares_bad.log \
	  "FAIL cluster c0r3: 2 NAND2x1_ASAP7_75t_R, planned 3" \
	  "FAIL cluster c1r2: centre (" \
	  "from cluster c1r"; \
	expect_fail check_pairs_bad $$bad/check_pairs_bad.log \
	  "FAIL metal revision bit 3: no u_tie_high" \
	  "u_tie_high does not abut the buffer" \
	  "6 of 8 metal revision pairs whole, metal revision 0x41"; \
	R2C_ODB=$$input/6_final.odb R2C_USED_SPARES=$$bad/used_spares_bad.txt $(ECO_SPARES_CHECK) > $$bad/spares_list.log 2>&1; \
	expect_fail "used spares (spares)" $$bad/spares_list.log \
	  "FAIL listed spare spare_c2r7_nand2x1_r_99: not in the design" \
	  "FAIL spare spare_c2r7_dffhqnx1_r_20/D: not tied low in its cluster" \
	  "FAIL spare spare_c2r7_dffhqnx1_r_21/D: listed as used, but still tied low" \
	  "check_spares: 5 faults"; \
	\
	$(MAKE) --no-print-directory scan-flush $(call ECO_SCAN_INPUTS,$$bad) SCAN_WORK=$$bad/scan_list \
	  SCAN_FLAGS="--used-spares $$bad/used_spares_bad.txt" > $$bad/scan_list.log 2>&1; \
	expect_fail "used spares (scan-flush)" $$bad/scan_list.log \
	  "fault: listed spare spare_c2r7_nand2x1_r_99 is not in the netlist" \
	  "fault: spare flop spare_c2r7_dffhqnx1_r_21 is listed as used, but its D is tied low" \
	  "fault: spare flop spare_c2r7_dffhqnx1_r_20 is in use (D on sram_clock_on_next), but not listed" \
	  "scan-flush: FAIL"; \
	$(MAKE) --no-print-directory checks-bad-inputs $(call ECO_SCAN_INPUTS,$$bad) BAD_WORK=$$bad/checks \
	  SCAN_FLAGS="$(ECO_SCAN_FLAGS)" > $$bad/checks_bad_inputs.log 2>&1 || status=1; \
	grep -E "^(bad netlist|bad RTL|checks-bad-inputs)" $$bad/checks_bad_inputs.log | cut -c1-200 \
	  || { echo "checks-bad-inputs: no result, see $$bad/checks_bad_inputs.log"; status=1; }; \
	\
	$(MAKE) --no-print-directory scan-capture-bad $(call ECO_SCAN_INPUTS,$$bad) CAPTURE_BAD=$$bad/capture \
	  CAPTURE_FLAGS="$(ECO_CAPTURE_FLAGS)" > $$bad/capture_bad.log 2>&1 || status=1; \
	grep -E "^(good netlist|bad netlist|scan-capture-bad)" $$bad/capture_bad.log | cut -c1-200 \
	  || { echo "scan-capture-bad: no result, see $$bad/capture_bad.log"; status=1; }; \
	if python3 tests/scan/make_bad_capture_netlist.py masked $$bad/capture/good $$bad/netlist_masked.v \
	    > $$bad/edit_masked.log 2>&1; then \
	  $(MAKE) --no-print-directory scan-capture NETLIST=$$bad/netlist_masked.v STITCH_LOG=$$input/3_3_place_gp.log \
	    CAPTURE_WORK=$$bad/capture_masked CAPTURE_FLAGS="$(ECO_CAPTURE_FLAGS)" > $$bad/capture_masked.log 2>&1; \
	  register=$$(sed -n '3s/^gate //p' $$bad/edit_masked.log); \
	  expect_fail "masked gates (scan-capture)" $$bad/capture_masked.log \
	    "fault: SE not from scan_en on 1 of 120 gates: $${register:-(none edited)} (scan_en with test_mode at 1)" \
	    "fault: SE not scan_en ORed with a bit that test_mode masks on 2 of 19 sram gates:" \
	    "u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg (scan_en)" \
	    "u_schema.u_sram.u_clock_gate.u_icg (not scan_en with test_mode at 1"; \
	else \
	  echo "masked gates (scan-capture): no bad netlist, $$(tail -1 $$bad/edit_masked.log)"; status=1; \
	fi; \
	echo "eco-structure-checks-bad: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

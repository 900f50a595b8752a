#==============================================================================
# gates.mk : gate-level checks of metal revision 1
#==============================================================================
# Included after eco.mk and checks.mk, whose folders, pinning and simulator
# it shares. Another build can rewrite the ECO's folders at any time, so each
# run copies the two netlists in first and reads only its copies.

GATE_CHECKS = $(ECO_CHECKS)/gates
GATE_BAD    = $(ECO_CHECKS)/gates_bad

# The SRAM whose clock gate the bad netlist leaves on scan_en alone
GATE_BAD_SRAM ?= u_rowbuf.g_bank[5].u_sram

.PHONY: eco-gate-checks eco-gate-checks-bad

# Copies of the ECO and 1.2 netlists into folder $(1), refused when a source
# changes during the copy
define gate_netlists
	@rm -rf $(1); mkdir -p $(1)
	@for pair in $(ECO_FINAL)/r2c.v:eco.v $(ECO_START)/r2c.v:start.v; do \
	  source=$${pair%%:*}; copy=$(1)/$${pair#*:}; \
	  cp $$source $$copy && cmp -s $$source $$copy && tail -1 $$copy | grep -q '^endmodule' \
	    || { echo "$@: FAIL no whole copy of $$source"; exit 1; }; \
	  echo "netlist $$source, sha256 $$(sha256sum < $$copy | cut -c1-16)"; \
	done
endef

#------------------------------------------------------------------------------
# SRAM clocks, REVISION and CONTROL, reset X check
#------------------------------------------------------------------------------
# The X check must pass on the ECO netlist with the summary of the 1.2
# netlist.
XCHECK_RESULT = sed -n 's/^xcheck netlist: \(.*\) on [^:]*: \(.*\), [0-9]* s$$/\1 \2/p'

eco-gate-checks:
	$(call gate_netlists,$(GATE_CHECKS))
	@status=0; \
	$(CHECK_PIN) python3 scripts/sram_clocks.py --simulate $(SIMULATE) --work $(GATE_CHECKS)/clocks \
	  --netlist $(GATE_CHECKS)/eco.v || status=1; \
	$(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $(GATE_CHECKS)/revision_eco \
	  --netlist $(GATE_CHECKS)/eco.v --expect 5232_1201 --control 3 || status=1; \
	$(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $(GATE_CHECKS)/revision_start \
	  --netlist $(GATE_CHECKS)/start.v --expect 5232_1200 --control 1 || status=1; \
	for netlist in eco start; do \
	  $(CHECK_PIN) python3 scripts/xcheck.py --simulate $(SIMULATE) --work $(GATE_CHECKS)/xcheck_$$netlist \
	    --netlist $(GATE_CHECKS)/$$netlist.v > $(GATE_CHECKS)/xcheck_$$netlist.log 2>&1; \
	  cat $(GATE_CHECKS)/xcheck_$$netlist.log; \
	done; \
	eco=$$($(XCHECK_RESULT) $(GATE_CHECKS)/xcheck_eco.log); start=$$($(XCHECK_RESULT) $(GATE_CHECKS)/xcheck_start.log); \
	if [ -n "$$eco" ] && [ "$$eco" = "$$start" ] && [ "$${eco%% *}" = PASS ]; then \
	  echo "xcheck: PASS the ECO netlist gives the 1.2 netlist's result"; \
	else \
	  echo "xcheck: FAIL the ECO netlist gives '$$eco', the 1.2 netlist '$$start'"; status=1; \
	fi; \
	echo "eco-gate-checks: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

#------------------------------------------------------------------------------
# Bad inputs, each of which must fail its check
#------------------------------------------------------------------------------
# Netlist edits of scripts/make_bad_netlist.py, and the 1.2 netlist read with
# metal revision 1's values expected. Each must fail for the expected reason.
eco-gate-checks-bad:
	$(call gate_netlists,$(GATE_BAD))
	@status=0; \
	for fault in gate mask reset unknown; do \
	  $(CHECK_PIN) python3 scripts/make_bad_netlist.py $$fault $(GATE_BAD)/eco.v $(GATE_BAD)/$$fault.v '$(GATE_BAD_SRAM)' \
	    > $(GATE_BAD)/edit_$$fault.log 2>&1 \
	    || { echo "bad netlist ($$fault): not made, $$(tail -1 $(GATE_BAD)/edit_$$fault.log)"; status=1; }; \
	done; \
	for fault in gate mask reset; do \
	  $(CHECK_PIN) python3 scripts/sram_clocks.py --simulate $(SIMULATE) --work $(GATE_BAD)/clocks_$$fault \
	    --netlist $(GATE_BAD)/$$fault.v > $(GATE_BAD)/clocks_$$fault.log 2>&1; \
	done; \
	sram='$(GATE_BAD_SRAM)'; sram=$${sram%.u_sram}; \
	if grep -q '^sram_clocks netlist: FAIL' $(GATE_BAD)/clocks_gate.log \
	    && [ "$$(grep -c ' clk, case ' $(GATE_BAD)/clocks_gate.log)" = 1 ] \
	    && grep -qF "sram_clock: $$sram clk, case idle, bit 1, test_mode 0" $(GATE_BAD)/clocks_gate.log; then \
	  echo "bad netlist (gate): $$(cat $(GATE_BAD)/edit_gate.log)"; \
	  grep -E '^sram_clock: .*(clk, case|: FAIL)|^sram_clocks' $(GATE_BAD)/clocks_gate.log; \
	else \
	  echo "bad netlist (gate): sram_clocks did not fail on $$sram alone, see $(GATE_BAD)/clocks_gate.log"; status=1; \
	fi; \
	if grep -q '^sram_clocks netlist: FAIL' $(GATE_BAD)/clocks_mask.log \
	    && grep -q '^sram_clock: idle, bit 1, test_mode 1: FAIL' $(GATE_BAD)/clocks_mask.log \
	    && grep -q '^sram_clock: traffic, bit 1, test_mode 1: FAIL' $(GATE_BAD)/clocks_mask.log; then \
	  echo "bad netlist (mask): $$(cat $(GATE_BAD)/edit_mask.log)"; \
	  grep -E '^sram_clock: .*: FAIL|^sram_clocks' $(GATE_BAD)/clocks_mask.log; \
	else \
	  echo "bad netlist (mask): sram_clocks did not fail the test_mode cases, see $(GATE_BAD)/clocks_mask.log"; status=1; \
	fi; \
	if grep -q '^sram_clocks netlist: FAIL' $(GATE_BAD)/clocks_reset.log \
	    && grep -q '^sram_clock: idle, bit 0, test_mode 0: FAIL' $(GATE_BAD)/clocks_reset.log; then \
	  echo "bad netlist (reset): $$(cat $(GATE_BAD)/edit_reset.log)"; \
	  grep -E '^sram_clock: .*: FAIL|^sram_clocks' $(GATE_BAD)/clocks_reset.log; \
	else \
	  echo "bad netlist (reset): sram_clocks did not fail the first idle case, see $(GATE_BAD)/clocks_reset.log"; status=1; \
	fi; \
	$(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $(GATE_BAD)/revision_start \
	  --netlist $(GATE_BAD)/start.v --expect 5232_1201 --control 3 > $(GATE_BAD)/revision_start.log 2>&1; \
	if grep -q '^read_revision netlist: FAIL .*read 0x52321200, expected 0x52321201, and 4 CONTROL' \
	      $(GATE_BAD)/revision_start.log \
	    && [ "$$(grep -c '^control: 0x000 read .*: FAIL' $(GATE_BAD)/revision_start.log)" = 4 ]; then \
	  echo "1.2 netlist as metal revision 1:"; cat $(GATE_BAD)/revision_start.log; \
	else \
	  echo "1.2 netlist as metal revision 1: the reads did not fail as expected, see $(GATE_BAD)/revision_start.log"; \
	  status=1; \
	fi; \
	$(CHECK_PIN) python3 scripts/read_revision.py --simulate $(SIMULATE) --work $(GATE_BAD)/revision_reset \
	  --netlist $(GATE_BAD)/reset.v --expect 5232_1201 --control 3 > $(GATE_BAD)/revision_reset.log 2>&1; \
	if grep -q '^read_revision netlist: FAIL' $(GATE_BAD)/revision_reset.log \
	    && [ "$$(grep -c '^control: 0x000 read 0x00000002 after the core reset.*: FAIL' $(GATE_BAD)/revision_reset.log)" = 2 ]; then \
	  echo "bad netlist (reset), CONTROL sequence:"; cat $(GATE_BAD)/revision_reset.log; \
	else \
	  echo "bad netlist (reset), CONTROL sequence: the reads after the core reset did not fail, see $(GATE_BAD)/revision_reset.log"; \
	  status=1; \
	fi; \
	$(CHECK_PIN) python3 scripts/xcheck.py --simulate $(SIMULATE) --work $(GATE_BAD)/xcheck_unknown \
	  --netlist $(GATE_BAD)/unknown.v > $(GATE_BAD)/xcheck_unknown.log 2>&1; \
	if grep -q '^xcheck netlist: FAIL .*(ahb_hresp [0-9]*)' $(GATE_BAD)/xcheck_unknown.log; then \
	  echo "bad netlist (unknown): $$(cat $(GATE_BAD)/edit_unknown.log)"; \
	  grep '^xcheck netlist:' $(GATE_BAD)/xcheck_unknown.log; \
	else \
	  echo "bad netlist (unknown): xcheck did not report ahb_hresp, see $(GATE_BAD)/xcheck_unknown.log"; status=1; \
	fi; \
	echo "eco-gate-checks-bad: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

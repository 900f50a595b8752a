#==============================================================================
# capture.mk : scan capture test of the clock gates
#==============================================================================
# Included after checks.mk, whose check folder, pinning, simulator and
# netlist choice it shares. Writes under build/checks only.

CAPTURE_WORK := $(CHECKS)/capture
CAPTURE_BAD  := $(CHECKS)/capture_bad
CAPTURE_SEED ?= 1

# Options of the test: the gate kind whose SE is ORed with a bit that
# test_mode masks (the SRAM gates, with sram_clock_on), and the used-spares
# list of a metal-only change
CAPTURE_FLAGS ?= --masked-kind sram

.PHONY: scan-capture scan-capture-bad

#------------------------------------------------------------------------------
# One capture edge with scan_en low
#------------------------------------------------------------------------------
# NETLIST or ODB picks the layout as for scan-flush: by default the final
# netlist when it is newer than the placed database, else the placed database.
scan-capture:
	@rm -rf $(CAPTURE_WORK); mkdir -p $(CAPTURE_WORK)
	@netlist="$(NETLIST)"; odb="$(ODB)"; \
	if [ -z "$$netlist" ] && [ -z "$$odb" ]; then \
	  if [ -f $(FINAL_NETLIST) ] && [ $(FINAL_NETLIST) -nt $(PLACED_ODB) ]; then netlist=$(FINAL_NETLIST); \
	  else odb=$(PLACED_ODB); fi; \
	fi; \
	if [ -n "$$odb" ]; then \
	  cp "$$odb" $(CAPTURE_WORK)/r2c.odb || { echo "scan-capture: FAIL no database $$odb"; exit 1; }; \
	  R2C_ODB=$(CAPTURE_WORK)/r2c.odb R2C_NETLIST=$(CAPTURE_WORK)/r2c.v \
	    $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/write_netlist.tcl > $(CAPTURE_WORK)/write_netlist.log 2>&1 \
	    || { echo "scan-capture: FAIL no netlist from $$odb, see $(CAPTURE_WORK)/write_netlist.log"; exit 1; }; \
	  rm -f $(CAPTURE_WORK)/r2c.odb; \
	  echo "database $$odb"; \
	else \
	  cp "$$netlist" $(CAPTURE_WORK)/r2c.v || { echo "scan-capture: FAIL no netlist $$netlist"; exit 1; }; \
	  echo "netlist $$netlist"; \
	fi; \
	$(CHECK_PIN) python3 scripts/scan_capture.py --netlist $(CAPTURE_WORK)/r2c.v --stitch-log $(STITCH_LOG) \
	  --work $(CAPTURE_WORK) --simulate $(SIMULATE) --seed $(CAPTURE_SEED) $(CAPTURE_FLAGS)

#------------------------------------------------------------------------------
# A closed gate's SE on test_mode, which the test must report
#------------------------------------------------------------------------------
# Passes only when scan-capture fails on each bad netlist, and the one gate
# that it finds not holding its flops is the edited gate.
scan-capture-bad:
	@rm -rf $(CAPTURE_BAD); mkdir -p $(CAPTURE_BAD)
	@status=0; \
	$(MAKE) --no-print-directory scan-capture CAPTURE_WORK=$(CAPTURE_BAD)/good > $(CAPTURE_BAD)/good.log 2>&1; \
	echo "good netlist: $$(grep -E '^scan-capture:' $(CAPTURE_BAD)/good.log || echo 'no verdict')"; \
	for kind in ingest register; do \
	  python3 tests/scan/make_bad_capture_netlist.py $$kind $(CAPTURE_BAD)/good $(CAPTURE_BAD)/netlist_$$kind.v \
	    > $(CAPTURE_BAD)/edit_$$kind.log 2>&1 \
	    || { echo "bad netlist ($$kind): not made, $$(tail -1 $(CAPTURE_BAD)/edit_$$kind.log)"; status=1; continue; }; \
	  gate=$$(sed -n 's/^gate //p' $(CAPTURE_BAD)/edit_$$kind.log); \
	  $(MAKE) --no-print-directory scan-capture NETLIST=$(CAPTURE_BAD)/netlist_$$kind.v \
	    CAPTURE_WORK=$(CAPTURE_BAD)/$$kind > $(CAPTURE_BAD)/$$kind.log 2>&1; \
	  found=$$(grep -E '^fault: gate .* flops not (held|captured)' $(CAPTURE_BAD)/$$kind.log); \
	  if grep -q '^scan-capture: FAIL' $(CAPTURE_BAD)/$$kind.log && [ "$$(echo "$$found" | grep -c .)" = 1 ] \
	      && echo "$$found" | grep -Fq "fault: gate $$gate closed, "; then \
	    echo "bad netlist ($$kind): $${found#fault: }"; \
	  else \
	    echo "bad netlist ($$kind): scan-capture did not fail on $$gate alone, see $(CAPTURE_BAD)/$$kind.log"; status=1; \
	  fi; \
	done; \
	echo "scan-capture-bad: $$([ $$status = 0 ] && echo PASS both bad netlists failed on the edited gate || echo FAIL)"; \
	exit $$status

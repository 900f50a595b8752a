#==============================================================================
# checks.mk : scan flush and reset X checks
#==============================================================================
# The checks read the flow's results and write under build/checks only.

CHECKS      := $(BUILD)/checks
CHECK_CPUS  ?= 8-11
CHECK_PIN   := taskset -c $(CHECK_CPUS)
SIMULATE    ?= $(R2C_ROOT)/tools/simulate.sh
export R2C_SIM_THREADS := 4

.PHONY: own-checks scan-flush xcheck checks-bad-inputs reset-paths

own-checks:
	@scan=PASS; x=PASS; \
	$(MAKE) --no-print-directory scan-flush || scan=FAIL; \
	$(MAKE) --no-print-directory xcheck || x=FAIL; \
	echo "own-checks: scan-flush $$scan, xcheck $$x"; \
	[ $$scan$$x = PASSPASS ]

#------------------------------------------------------------------------------
# Scan shift through every chain
#------------------------------------------------------------------------------
# NETLIST or ODB picks the layout under check. By default it is the final
# netlist when it is newer than the placed database, else the placed
# database. The chain lengths are checked against the stitch step's log.
FINAL_NETLIST := $(RESULTS)/6_final.v
PLACED_ODB    := $(RESULTS)/3_place.odb
STITCH_LOG    ?= $(LOGS)/3_3_place_gp.log
SCAN_WORK     := $(CHECKS)/scan

# The used-spares list of a metal-only change (--used-spares LIST)
SCAN_FLAGS    ?=

scan-flush:
	@rm -rf $(SCAN_WORK); mkdir -p $(SCAN_WORK)
	@netlist="$(NETLIST)"; odb="$(ODB)"; \
	if [ -z "$$netlist" ] && [ -z "$$odb" ]; then \
	  if [ -f $(FINAL_NETLIST) ] && [ $(FINAL_NETLIST) -nt $(PLACED_ODB) ]; then netlist=$(FINAL_NETLIST); \
	  else odb=$(PLACED_ODB); fi; \
	fi; \
	if [ -n "$$odb" ]; then \
	  cp "$$odb" $(SCAN_WORK)/r2c.odb || { echo "scan-flush: FAIL no database $$odb"; exit 1; }; \
	  R2C_ODB=$(SCAN_WORK)/r2c.odb R2C_NETLIST=$(SCAN_WORK)/r2c.v \
	    $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/write_netlist.tcl > $(SCAN_WORK)/write_netlist.log 2>&1 \
	    || { echo "scan-flush: FAIL no netlist from $$odb, see $(SCAN_WORK)/write_netlist.log"; exit 1; }; \
	  echo "database $$odb"; \
	else \
	  cp "$$netlist" $(SCAN_WORK)/r2c.v || { echo "scan-flush: FAIL no netlist $$netlist"; exit 1; }; \
	  echo "netlist $$netlist"; \
	fi; \
	$(CHECK_PIN) python3 scripts/scan_flush.py --netlist $(SCAN_WORK)/r2c.v --stitch-log $(STITCH_LOG) \
	  --work $(SCAN_WORK) --simulate $(SIMULATE) $(SCAN_FLAGS)

#------------------------------------------------------------------------------
# Control outputs known after reset, RTL and synthesized netlist
#------------------------------------------------------------------------------
XCHECK_NETLIST ?= $(SYNTH)/r2c.v

# ahb_start_tb starts the bus side in one power-up state that X hides,
# BUS_WAIT with an early start, and checks the bus outputs in reset.
xcheck:
	@rm -rf $(CHECKS)/xcheck_rtl $(CHECKS)/xcheck_netlist $(CHECKS)/xcheck_start; mkdir -p $(CHECKS)/xcheck_netlist
	@rtl=PASS; netlist=PASS; start=PASS; \
	$(CHECK_PIN) python3 scripts/xcheck.py --work $(CHECKS)/xcheck_rtl --simulate $(SIMULATE) || rtl=FAIL; \
	$(CHECK_PIN) python3 scripts/xcheck.py --work $(CHECKS)/xcheck_start --simulate $(SIMULATE) \
	  --bench ahb_start_tb || start=FAIL; \
	if cp $(XCHECK_NETLIST) $(CHECKS)/xcheck_netlist/r2c.v; then \
	  echo "netlist $(XCHECK_NETLIST)"; \
	  $(CHECK_PIN) python3 scripts/xcheck.py --work $(CHECKS)/xcheck_netlist --simulate $(SIMULATE) \
	    --netlist $(CHECKS)/xcheck_netlist/r2c.v || netlist=FAIL; \
	else \
	  echo "xcheck netlist: FAIL no synthesized netlist $(XCHECK_NETLIST)"; netlist=FAIL; \
	fi; \
	verdict=$$([ $$rtl$$netlist$$start = PASSPASSPASS ] && echo PASS || echo FAIL); \
	echo "xcheck: $$verdict RTL $$rtl, synthesized netlist $$netlist, RTL from BUS_WAIT $$start"; \
	[ $$verdict = PASS ]

#------------------------------------------------------------------------------
# Reset assertion through the synchronizer clears, SS on extracted wires
#------------------------------------------------------------------------------
RESET_PATHS_ODB    ?= $(RESULTS)/6_final.odb
RESET_PATHS_SDC    ?= constraints/r2c_func.sdc
RESET_PATHS_REPORT ?= $(CHECKS)/reset_paths.txt
RESET_PATHS_CASE   ?=

reset-paths: $(LIBRARY_LISTS)
	@mkdir -p $(dir $(RESET_PATHS_REPORT))
	@R2C_ODB=$(RESET_PATHS_ODB) R2C_SDC=$(RESET_PATHS_SDC) R2C_REPORT=$(RESET_PATHS_REPORT) \
	  $(if $(RESET_PATHS_CASE),R2C_CASE=$(RESET_PATHS_CASE)) \
	  R2C_LIBS="$$($(MAKE) -s -f $(LIBRARY_LISTS) -f flow/lists.mk slow-libs)" \
	  $(CHECK_PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/reset_paths.tcl > $(RESET_PATHS_REPORT:.txt=.log) 2>&1; \
	status=$$?; grep "^reset_paths:" $(RESET_PATHS_REPORT:.txt=.log) || status=1; exit $$status

#------------------------------------------------------------------------------
# Bad inputs, each of which must fail its check
#------------------------------------------------------------------------------
BAD_WORK := $(CHECKS)/bad

# The lengths that the si and se cases expect come from the stitch log, as
# another layout has chains of other lengths.
checks-bad-inputs:
	@rm -rf $(BAD_WORK); mkdir -p $(BAD_WORK)
	@status=0; \
	lengths=$$(sed -n 's/^scan_stitch: chain lengths //p' $(STITCH_LOG) | tail -1); \
	chain_3=$$(echo $$lengths | awk '{ print $$4 - 1 }'); chain_5=$$(echo $$lengths | awk '{ print $$6 }'); \
	[ -n "$$chain_5" ] || { echo "checks-bad-inputs: no chain lengths in $(STITCH_LOG)"; status=1; }; \
	$(MAKE) --no-print-directory scan-flush SCAN_WORK=$(BAD_WORK)/scan_good > $(BAD_WORK)/scan_good.log 2>&1; \
	for case in "si:fault: chain 3: $$chain_3 flops" "se:chain 5: length $$chain_5, .* ([1-9][0-9]* mismatches|[1-9][0-9]* unknown)" \
	    "clock:fault: chain 7: flop 50 .* clocked by core_clk" "sync:fault: chain 7: chain ends on synchronizer stage"; do \
	  fault=$${case%%:*}; expected=$${case#*:}; \
	  python3 tests/scan/make_bad_netlist.py $$fault $(BAD_WORK)/scan_good $(BAD_WORK)/netlist_$$fault.v \
	    || { status=1; continue; }; \
	  $(MAKE) --no-print-directory scan-flush NETLIST=$(BAD_WORK)/netlist_$$fault.v \
	    SCAN_WORK=$(BAD_WORK)/scan_$$fault > $(BAD_WORK)/scan_$$fault.log 2>&1; \
	  if grep -q '^scan-flush: FAIL' $(BAD_WORK)/scan_$$fault.log && grep -Eq "$$expected" $(BAD_WORK)/scan_$$fault.log; then \
	    echo "bad netlist ($$fault): $$(grep -E '^scan-flush:' $(BAD_WORK)/scan_$$fault.log)"; \
	  else \
	    echo "bad netlist ($$fault): scan-flush did not fail as expected, see $(BAD_WORK)/scan_$$fault.log"; status=1; \
	  fi; \
	done; \
	python3 tests/xcheck/make_bad_rtl.py $(BAD_WORK)/rtl || status=1; \
	$(CHECK_PIN) python3 scripts/xcheck.py --work $(BAD_WORK)/xcheck --simulate $(SIMULATE) \
	  --sources $(BAD_WORK)/rtl/sources.list > $(BAD_WORK)/xcheck.log 2>&1; \
	if grep -q '^xcheck rtl: FAIL' $(BAD_WORK)/xcheck.log && grep -q '^xcheck: col_tlast .*unknown in' $(BAD_WORK)/xcheck.log; then \
	  echo "bad RTL: $$(grep -E '^xcheck: .*unknown in' $(BAD_WORK)/xcheck.log | tr -s ' ' | paste -sd ';')"; \
	else \
	  echo "bad RTL: xcheck did not report col_tlast, see $(BAD_WORK)/xcheck.log"; status=1; \
	fi; \
	echo "checks-bad-inputs: $$([ $$status = 0 ] && echo PASS every bad input failed its check || echo FAIL)"; \
	exit $$status

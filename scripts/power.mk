#==============================================================================
# power.mk : power breakdown of the routed layout
#==============================================================================
POWER_ODB    ?= $(RESULTS)/6_final.odb
POWER_DIR    ?= $(BUILD)/signoff/r2c
POWER_REPORT ?= $(REPORTS)/power_breakdown.txt
POWER_LIMITS ?= signoff/r2c.limits.toml
POWER_BAD    := $(BUILD)/power_bad

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	R2C_ODB=$(POWER_ODB) R2C_POWER_DIR=$(POWER_DIR) R2C_REPORT=$(POWER_REPORT) R2C_LIMITS=$(POWER_LIMITS) \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/power_breakdown.tcl

#------------------------------------------------------------------------------
# Seen to fail on a truncated row
#------------------------------------------------------------------------------
# Row 1000 of instances.tsv loses its total_w field. The copy is compared
# with the original first, so a file too short to corrupt is not a pass.
power-breakdown-bad:
	@rm -rf $(POWER_BAD); mkdir -p $(POWER_BAD)/power $(POWER_BAD)/activity
	@cp $(POWER_DIR)/activity/activity.tcl $(POWER_BAD)/activity/ && cp $(POWER_DIR)/report.json $(POWER_BAD)/ \
	  && sed '1000s/\t[^\t]*$$//' $(POWER_DIR)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv \
	  || { echo "power-breakdown-bad: FAIL, no inputs in $(POWER_DIR)"; exit 1; }
	@! cmp -s $(POWER_DIR)/power/instances.tsv $(POWER_BAD)/power/instances.tsv \
	  || { echo "power-breakdown-bad: FAIL, row 1000 was not truncated"; exit 1; }
	@R2C_ODB=$(POWER_ODB) R2C_POWER_DIR=$(POWER_BAD) R2C_REPORT=$(POWER_BAD)/power_breakdown.txt R2C_LIMITS=$(POWER_LIMITS) \
	  $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/power_breakdown.tcl > $(POWER_BAD)/power_breakdown.log 2>&1; \
	status=$$?; grep FAIL $(POWER_BAD)/power_breakdown.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL unparsed line: .*instances.tsv line 1000: 5 fields" $(POWER_BAD)/power_breakdown.log; then \
	  echo "power-breakdown-bad: PASS, the breakdown fails on a truncated row (instances.tsv line 1000)"; \
	else \
	  echo "power-breakdown-bad: FAIL, exit $$status without the unparsed-line message, see $(POWER_BAD)/power_breakdown.log"; exit 1; \
	fi

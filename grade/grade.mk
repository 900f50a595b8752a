#==============================================================================
# grade.mk : release 1.6, the 1 GHz grade, from a copy
#==============================================================================

GRADE         := $(BUILD)/grade
GRADE_SOURCE  := $(GRADE)/src
GRADE_START   := $(GRADE)/start

# The grade's own patches, if any, applied to the copy in name order
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_CLOCKS  := core_clk=1.000

.PHONY: grade-source grade-start

#------------------------------------------------------------------------------
# Copy of the RTL and bench, with core_clk at 1 GHz
#------------------------------------------------------------------------------
# The copy is made beside the old one and takes its place only when it
# differs, so that a sign-off run reading the old one is not disturbed.
grade-source:
	rm -rf $(GRADE_SOURCE).new
	mkdir -p $(GRADE_SOURCE).new
	cp -r rtl tb $(GRADE_SOURCE).new/
	for file in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SOURCE).new -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
	done
	if diff -r -q $(GRADE_SOURCE).new $(GRADE_SOURCE) > /dev/null 2>&1; then \
	  rm -rf $(GRADE_SOURCE).new; \
	else \
	  rm -rf $(GRADE_SOURCE); mv $(GRADE_SOURCE).new $(GRADE_SOURCE); echo "grade-source: the copy changed"; \
	fi
	python3 scripts/design_json.py design.json $(GRADE_SOURCE) $(GRADE)/design.json.new $(GRADE_CLOCKS)
	cmp -s $(GRADE)/design.json.new $(GRADE)/design.json && rm $(GRADE)/design.json.new || mv $(GRADE)/design.json.new $(GRADE)/design.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(GRADE)/design.json > $(GRADE)/rtl.list

#------------------------------------------------------------------------------
# Release 1.5's layout, which the grade keeps ports, pins and outline of
#------------------------------------------------------------------------------
grade-start:
	@test -f $(RESULTS)/6_final.def || { echo "grade-start: no final DEF of release 1.5, $(RESULTS)/6_final.def"; exit 1; }
	mkdir -p $(GRADE_START)
	cp $(RESULTS)/6_final.def $(GRADE_START)/r2c.def
	@echo "grade-start: the DEF is release 1.5's, $(RESULTS)/6_final.def, sha256 $$(sha256sum < $(GRADE_START)/r2c.def | cut -d' ' -f1)"

include grade/layout.mk
include grade/checks.mk

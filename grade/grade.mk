#==============================================================================
# grade.mk : release 1.3, the 1 GHz grade, from a copy
#==============================================================================

GRADE         := $(BUILD)/grade
GRADE_SOURCE  := $(GRADE)/src
GRADE_START   := $(GRADE)/start

# 1.2's RTL and bench take release 1.2.1's RTL change, its bench checks and
# then the grade's own patches, in this order
GRADE_PATCHES := $(ECO_PATCH) $(ECO_BENCH_PATCH) $(sort $(wildcard grade/*.patch))
GRADE_CLOCKS  := core_clk=1.000

.PHONY: grade-source grade-start

#------------------------------------------------------------------------------
# Patched copy of the RTL and bench, with core_clk at 1 GHz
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
	python3 eco/design_json.py design.json $(GRADE_SOURCE) $(GRADE)/design.json.new $(GRADE_CLOCKS)
	cmp -s $(GRADE)/design.json.new $(GRADE)/design.json && rm $(GRADE)/design.json.new || mv $(GRADE)/design.json.new $(GRADE)/design.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(GRADE)/design.json > $(GRADE)/rtl.list

#------------------------------------------------------------------------------
# Release 1.2's layout, which the grade keeps ports, pins and outline of
#------------------------------------------------------------------------------
grade-start:
	@expected=$$(cut -d' ' -f1 $(ECO_START_HASH)); actual=$$(sha256sum < $(RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "grade-start: the DEF is not release 1.2's (sha256 $$actual, expected $$expected)"; exit 1; \
	fi; echo "grade-start: the DEF is release 1.2's, sha256 $$actual"
	mkdir -p $(GRADE_START)
	cp $(RESULTS)/6_final.def $(GRADE_START)/r2c.def

include grade/layout.mk
include grade/checks.mk

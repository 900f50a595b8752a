#==============================================================================
# compact.mk : release 1.7, the compact derivative
#==============================================================================

COMPACT         := $(BUILD)/compact
COMPACT_START   := $(COMPACT)/start

.PHONY: compact-start

#------------------------------------------------------------------------------
# Release 1.5's layout, which the derivative keeps ports and pin order of
#------------------------------------------------------------------------------
compact-start:
	@test -f $(RESULTS)/6_final.def || { echo "compact-start: no final DEF of release 1.5, $(RESULTS)/6_final.def"; exit 1; }
	mkdir -p $(COMPACT_START)
	cp $(RESULTS)/6_final.def $(COMPACT_START)/r2c.def
	@echo "compact-start: the DEF is release 1.5's, $(RESULTS)/6_final.def, sha256 $$(sha256sum < $(COMPACT_START)/r2c.def | cut -d' ' -f1)"

include compact/layout.mk
include compact/checks.mk
include compact/ci.mk

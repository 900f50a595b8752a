#==============================================================================
# compact.mk : release 1.4, the compact derivative, from 1.2.1's copy
#==============================================================================

COMPACT         := $(BUILD)/compact
COMPACT_START   := $(COMPACT)/start

.PHONY: compact-start

#------------------------------------------------------------------------------
# Release 1.2's layout, which the derivative keeps ports and pin order of
#------------------------------------------------------------------------------
compact-start:
	@expected=$$(cut -d' ' -f1 $(ECO_START_HASH)); actual=$$(sha256sum < $(RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "compact-start: the DEF is not release 1.2's (sha256 $$actual, expected $$expected)"; exit 1; \
	fi; echo "compact-start: the DEF is release 1.2's, sha256 $$actual"
	mkdir -p $(COMPACT_START)
	cp $(RESULTS)/6_final.def $(COMPACT_START)/r2c.def

include compact/layout.mk
include compact/checks.mk
include compact/ci.mk

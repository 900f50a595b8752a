#==============================================================================
# ci.mk : landing checks of the compact derivative
#==============================================================================

COMPACT_PLACED_DEF  := $(COMPACT_FLOW)/placed/r2c.def
COMPACT_EARLY       := $(BUILD)/signoff/ci_compact_early
COMPACT_EQUIVALENCE := $(COMPACT)/equivalence

.PHONY: compact-ci-flow compact-placed-def compact-early compact-equivalence

#------------------------------------------------------------------------------
# Flow to placement with the floorplan check
#------------------------------------------------------------------------------
compact-ci-flow: compact-place

#------------------------------------------------------------------------------
# Early sign-off of the placed DEF
#------------------------------------------------------------------------------
compact-placed-def:
	mkdir -p $(dir $(COMPACT_PLACED_DEF))
	test -f $(COMPACT_RESULTS)/3_place.odb || { echo "compact-placed-def: no placed database $(COMPACT_RESULTS)/3_place.odb"; exit 1; }
	R2C_ODB=$(COMPACT_RESULTS)/3_place.odb R2C_DEF=$(COMPACT_PLACED_DEF) $(PIN) $(PNR_EXE) $(PNR_FLAGS) scripts/write_def.tcl \
	  > $(COMPACT_FLOW)/placed/write_def.log 2>&1 || { tail -5 $(COMPACT_FLOW)/placed/write_def.log; exit 1; }

compact-early: compact-placed-def
	$(PIN) signoff run signoff/r2c_compact.toml --early $(COMPACT_PLACED_DEF) -j $(THREADS) --out $(COMPACT_EARLY)

#------------------------------------------------------------------------------
# Placed netlist against the RTL
#------------------------------------------------------------------------------
# The hints come from the main synthesis, which made the derivative's netlist.
compact-equivalence:
	R2C_CPUS=$(CPUS) R2C_THREADS=$(THREADS) bash tools/equivalence.sh \
	  $(COMPACT_RESULTS)/3_place.odb $(SYNTH)/stages $(SYNTH)/libs.list $(COMPACT_EQUIVALENCE)

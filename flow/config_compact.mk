#==============================================================================
# config_compact.mk : flow settings of the compact derivative
#==============================================================================
# Release 1.5's settings, hooks and netlist at 1111 ps, in the derivative's
# own outline.

include $(R2C_ROOT)/flow/config.mk

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# Outline from 64 % starting utilization of the netlist, long sides
# west and east (specification, section 12).
export DIE_AREA             = 0 0 175.392 261.360
export CORE_AREA            = 2.160 2.160 173.232 259.200
export R2C_UTILIZATION      = 0.64

# Strips between the macro columns (um): the walker strip keeps release
# 1.2's area, the others share the rest; the east strip takes what is left.
export R2C_CHANNEL_WIDTHS   = west 15.552 walker 36.848 builder 18.704 value 18.704

# Spare clusters down the middle of each strip, in eight rows over the
# core height; the walker strip's are small beside the row banks. The
# value strip has pin edges on both sides at the validity banks, so its
# clusters stand midway between the 6 um kept in front of each, and the
# east strip's 9.2 um from the pin edge of value banks 4 to 7.
export R2C_SPARE_COLUMNS    = c0 9.9 c1 52.9 c2 97.4 c3 132.8 c4 168.0
export R2C_SPARE_ROWS       = r0 18.2 r1 50.4 r2 82.5 r3 114.6 r4 146.8 r5 178.9 r6 211.0 r7 243.1
export R2C_SPARE_SMALL_BELOW = 176.0
export R2C_METAL_PAIR_ORIGIN = 110.0 230.0

# Column output pins from the validity bank up, at about release 1.2's pin
# pitch. Above the whole stack they stood 0.18 um apart, and their wires up
# the east edge from the drain overflowed the vertical layers there by one
# track (run r27).
export R2C_COLUMN_PINS_AT_VALIDITY = 1

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
# The densest strips hold 57 to 59 % of their area in release 1.2's cells,
# so the target leaves room above that for repair.
export PLACE_DENSITY        = 0.65

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
# SRAM clock window (ps after the reference registers: SS low and high, FF
# low). On the routed wires row bank 3 came 12.9 ps (SS) and 12.7 ps (FF)
# earlier against its walker than on the tree's estimates, and 1.0 ps
# before it at FF (run r28), so the low ends stand 4 and 7 ps higher than
# release 1.2's 12 and 8 ps.
export R2C_SRAM_WINDOW      = 16.0 28.0 15.0

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
export FASTROUTE_TCL        = $(R2C_ROOT)/flow/fastroute_compact.tcl

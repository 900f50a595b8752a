#==============================================================================
# spare_plan.tcl : spare cell clusters and metal revision pairs
#==============================================================================
# Read by flow/spare_cells.tcl, which places the clusters, and by
# scripts/check_spares.tcl, which holds the final database to this plan.

set spare_prefix spare_
set spare_reach  30.0

#------------------------------------------------------------------------------
# Cluster contents
#------------------------------------------------------------------------------
# ASAP7 has no 2:1 multiplexer cell, so AO22x1 with one of the cluster's
# inverters on the select takes its place, as synthesis maps muxes.
# DFFHQNx1_ASAP7_75t_R is the flop that synthesis maps registers to.
set spare_kinds {
  full {
    INVx2_ASAP7_75t_R     2
    INVx4_ASAP7_75t_R     2
    BUFx2_ASAP7_75t_R     2
    BUFx4_ASAP7_75t_R     2
    NAND2x1_ASAP7_75t_R   3
    NOR2x1_ASAP7_75t_R    3
    AOI21x1_ASAP7_75t_R   1
    AOI22x1_ASAP7_75t_R   1
    OAI21x1_ASAP7_75t_R   1
    OAI22x1_ASAP7_75t_R   1
    XOR2x1_ASAP7_75t_R    1
    AO22x1_ASAP7_75t_R    1
    DFFHQNx1_ASAP7_75t_R  2
    INVx2_ASAP7_75t_L     1
    NAND2x1_ASAP7_75t_L   1
  }
  small {
    INVx2_ASAP7_75t_L     1
    INVx4_ASAP7_75t_R     1
    BUFx2_ASAP7_75t_R     1
    BUFx4_ASAP7_75t_R     1
    NAND2x1_ASAP7_75t_R   1
    NOR2x1_ASAP7_75t_R    1
    AOI21x1_ASAP7_75t_R   1
    OAI21x1_ASAP7_75t_R   1
    XOR2x1_ASAP7_75t_R    1
    AO22x1_ASAP7_75t_R    1
    DFFHQNx1_ASAP7_75t_R  2
  }
}

# inputs a tie cell drives, at most
set spare_tie_fanout 12

#------------------------------------------------------------------------------
# Clusters: name, centre x and y (um), kind
#------------------------------------------------------------------------------
# Five columns, one down the middle of each channel between the macro
# columns (west strip, walker strip, column builder, value channel, east
# strip), and eight rows 35.64 um apart over the core height. The value
# channel column keeps 12 um clear of the SRAM pin edges on either side.
# The walker strip holds small clusters next to the banks, since W2 runs
# through it; above the banks the column holds full clusters again.
#
# Another outline gives its own columns and rows, and the height below
# which the walker strip's clusters are small, in R2C_SPARE_COLUMNS,
# R2C_SPARE_ROWS and R2C_SPARE_SMALL_BELOW.
set spare_columns {c0 13.2 c1 57.4 c2 101.0 c3 144.4 c4 182.7}
set spare_rows    {r0 19.98 r1 55.62 r2 91.26 r3 126.90 r4 162.54 r5 198.18 r6 233.82 r7 269.46}
set spare_small_below 176.0
if {[info exists ::env(R2C_SPARE_COLUMNS)]} {
  set spare_columns     $::env(R2C_SPARE_COLUMNS)
  set spare_rows        $::env(R2C_SPARE_ROWS)
  set spare_small_below $::env(R2C_SPARE_SMALL_BELOW)
}

set spare_clusters {}
foreach {column x} $spare_columns {
  foreach {row y} $spare_rows {
    set kind full
    if {$column eq "c1" && $y < $spare_small_below} {
      set kind small
    }
    lappend spare_clusters [list $column$row $x $y $kind]
  }
}

#------------------------------------------------------------------------------
# Metal revision pairs
#------------------------------------------------------------------------------
# The eight bits of the metal revision, each a tie-low, its buffer and a
# tie-high abutted in one row, the bits in eight rows from the south-west
# corner below, next to the AHB register read logic.
set metal_pair_bits   8
set metal_pair_origin {120.0 258.0}
if {[info exists ::env(R2C_METAL_PAIR_ORIGIN)]} {
  set metal_pair_origin $::env(R2C_METAL_PAIR_ORIGIN)
}
set metal_pair_cells  {u_tie_low u_keep u_tie_high}

.. ===========================================================================
.. r28_compact_layout_fixes.rst : release 1.4 spares, pins, reserves, SRAM clocks
.. ===========================================================================

=======================================================
r28: release 1.4's spares, pins, reserves and SRAM clocks
=======================================================

The own checks of release 1.4 (``make compact-final-checks``) on r27's final
database passed everything but the spares check::

  check_spares: FAIL
  cluster c3r5: in front of the pin edge of u_colbuf.g_valid[1]

The value strip has SRAM pin edges on both sides at the height of the
validity banks: value bank 0 to 3 and validity bank 0 face east into it,
and validity bank 1 faces west into it. Its spare column stood 12 um from
the west pin edge, as in release 1.2, whose value strip is 24.8 um wide,
and so 6.7 um from the east one, inside the 6 um strip that the check keeps
in front of a pin edge with the cluster's 3.78 um width. The column now
stands at 132.8 um, midway between the two kept strips.

Each change below was judged by ``make compact-finish`` (8 threads, about 2
to 5.5 minutes from the floorplan). The tables give the flow's own figures
at SS on extracted wires, hold at FF.

1 Column output pins
====================

With the spares moved, global routing left one edge over capacity, on the
vertical layers at the east edge of the core at 213 um::

  violation type: Vertical congestion
    srcs: net:col_tdata[115] net:col_tdata[119] net:col_tdata[131] ... (27 nets)
    comment: capacity:26 usage:27 congestion:1

The 305 column output pins stood above the value column stack, 0.18 um
apart over 54 um of edge (release 1.2: 84 um). Their port buffers sit next
to the drain's output registers, 80 to 130 um lower, so each port net runs
up the edge. The pins now start at the validity bank on top of the value
banks, whose pins face the value strip (``R2C_COLUMN_PINS_AT_VALIDITY``),
which gives 75 um and about release 1.2's pitch. The order along the edge
is unchanged.

2 Reserves of M5 and M7
=======================

With the pins moved, five vertical edges in the value strip at 96 to
98 um were over capacity by one track each. The congestion map of r27
already showed the vertical layers of the value strip and the east edge as
the busiest, which the derivation's wire widths had not shown: they count
nets with a cell pin in a strip, and leave out port nets. The platform
keeps 25 % of every layer for pin access, but no cell or SRAM has a pin
above M4, and only the north and south ports stand on M5. M5 and M7 now
keep 15 % (``flow/fastroute_compact.tcl``), and global routing ended with
no edge over capacity and detailed routing with 0 markers.

3 SRAM clock window
===================

That layout closed timing (setup +34.9 ps, W2 +41.5 ps), but the clock
report failed at FF::

  FF   row bank 3   -1.0 ps after walker 3 (mean 181.6 ps over 2204 registers)
  FF core_clk: FAIL

The tree stage had put bank 3 at +18.1 ps (SS) and +11.7 ps (FF) after
walker 3 on placement estimates, and the routed wires moved it 12.9 and
12.7 ps earlier, more than the 3 to 11 ps that release 1.2's window of 12 to
24 ps (SS) and 8 ps (FF) allows for. ``flow/sram_clocks.tcl`` now takes its
window from a setting, and release 1.4 uses 16 to 28 ps at SS and 15 ps at
FF (``R2C_SRAM_WINDOW``). Release 1.2's defaults are unchanged.

4 Results
=========

============================  ===========  ===========  ===========  ===========
Figure                        r27          Spares and   Reserves     SRAM clock
                                           pins                      window
============================  ===========  ===========  ===========  ===========
Global-route overflow         0            5 edges      0            0
Router markers                0            --           0            0
Setup WNS, SS                 +58.1 ps     --           +34.9 ps     +51.7 ps
W1, W2                        +61.0,       --           +71.5,       +59.8,
                              +65.4 ps                  +41.5 ps     +51.7 ps
Hold WNS, FF                  +11.3 ps     --           +14.6 ps     +10.5 ps
Hold buffers                  2,924        --           3,231        3,443
Removed by the hold stage     0            --           7            0
Row bank 3 after walker 3,    +19.7,       --           +5.2,        +13.2,
SS and FF                     +3.7 ps                   -1.0 ps      +2.9 ps
Insertion SS, FF              322.5,       --           326.0,       332.7,
                              197.5 ps                  203.5 ps     200.2 ps
Skew SS, FF                   54.4,        --           44.9,        49.7,
                              34.4 ps                   33.9 ps      29.4 ps
============================  ===========  ===========  ===========  ===========

The last column is the layout of the release. Its floorplan check passed at
64.4 % on the first placement and 65.7 % on the final database, and its
spares check passed with the farthest logic cell 27.2 um from a cluster.
Bank 3 keeps the least lag, 2.9 ps at FF. The layout with the later window
holds 212 more hold buffers than the one before it: 460 at SRAM inputs
(568 before), 2,741 on other functional paths (2,313) and 242 on scan paths
(350), 3,443 in all against release 1.2's 3,163. The causes of that shift
were not traced.

No sign-off run was made on these intermediate layouts; the release run
r29 judges the last one.

.. ===========================================================================
.. handoff.rst : r2c hand-off note, Vt mix and clock tree
.. ===========================================================================

====================
r2c hand-off note
====================

1 The block
===========

``r2c`` is handed off as a routed hard block with 19 SRAM macros, built flat
with RVT and LVT cells only. Its views and what the top must meet are given in
the *r2c integration* note. Three releases are handed off, each a full layout
of full-layer revision 1.5: release 1.5 at 900 MHz in release 1.2's outline,
release 1.6 at 1 GHz in the same outline and release 1.7 at 900 MHz in a
smaller die. Release run r35 rebuilt the three final databases of run r32
and signed them off. The figures of sections 2 to 6 are those of
release 1.5's final database in run r32, from its own checks and its
sign-off run. Sections 8 to 10 give what each release is, and the figures of
releases 1.6 and 1.7.

2 Vt mix
========

Cells are classed by instance name and origin. The clock tree holds the flow's
clock buffers (``clkbuf_*``), the clock gates (``*.u_icg``) and the SRAM clock
buffers (``sram_clkbuf_*``, ``sram_clkdelay_*``). Hold buffers are the
``hold*`` cells placed before the routed-block ECO. ECO cells are the cells
that the ECO adds, 284 in run r32. The spare cells and their tie cells
(section 5) count as logic. A cell that the ECO only resized stays in its own
class. The ECO places the fill cells again, so fill and tap cells form a class
of their own whatever their origin. The 19 macros are left out.

The table below gives the count and area of each class by Vt in release
1.5, printed by ``make handoff-tables`` on a working build whose final DEF
equals run r32's. The limit on SLVT is 0.

====================  =========  =======  =========  =======  ==========  ========
Class                 RVT cells  RVT um2  LVT cells  LVT um2  SLVT cells  SLVT um2
====================  =========  =======  =========  =======  ==========  ========
logic                    90,540   15,382      6,452      690           0         0
clock tree                    0        0      1,414      284           0         0
hold buffers              2,606      212          0        0           0         0
ECO cells                   284       17          0        0           0         0
fill and tap            149,390   22,191      8,330    1,059           0         0
all but fill and tap     93,430   15,611      7,866      974           0         0
====================  =========  =======  =========  =======  ==========  ========

The own count of run r32 agrees: 93,430 RVT cells (92.2 %), 7,866 LVT cells
(7.8 %) and no SLVT cell over every cell but fill, tap and macros, and the
1,426 clock cells all LVT.

3 Clock tree
============

The insertion delay of ``core_clk`` is the latest arrival of its rising edge
at any sink, and its skew is the spread of the arrivals. The table below gives
both at SS and FF in run r32, from the own clock check, measured from the port
on extracted wires without derate, over the flops and the 19 SRAM clock pins.
The rows that hold the SRAM clock pins are estimates, because the macros have
a typical view only and load the tree with it at every corner. The
specification's limits are 350 ps of insertion delay and 80 ps of skew at SS.

======  ==========================  ======  ============  ============  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Spread (ps)
======  ==========================  ======  ============  ============  ===========
SS      flops                       22,161         262.5         301.8         39.3
SS      SRAM clock pins (estimate)      19         273.8         302.4         28.6
SS      all sinks (estimate)        22,180         262.5         302.4         39.8
FF      flops                       22,161         158.8         194.5         35.7
FF      SRAM clock pins (estimate)      19         164.4         185.3         20.9
FF      all sinks (estimate)        22,180         158.8         194.5         35.7
======  ==========================  ======  ============  ============  ===========

The tree holds 120 clock gates (ICGx4, LVT), one in each SRAM's path between
its clock buffer and its clock pin, 64 for the ingest's staging entries and 37
for the walkers, the column builder and the column buffer. The SRAM clock pins
therefore see the edge after a gate, 273.8 to 302.4 ps at SS and 164.4 to
185.3 ps at FF. Each row-buffer bank is clocked after the mean of its walker's
registers, by 14.4 to 28.7 ps at SS and 5.4 to 16.1 ps at FF. The flops
include the 80 spare flops, which the tree reaches from nearby leaves like any
other flop.

4 Power
=======

The block draws 105.08 mW in ``func`` at TT on the reference workload in run
r32, against 104.7 mW in release 1.1 (run r15) and 135.4 mW in release 1.0
(run r13). Of it, 51.5 mW is the specification's fixed macro power at full
rate and 21.58 mW the SRAMs' Liberty power, which the SRAM clock gates of
release 1.1 brought down from 48.8 mW in release 1.0 (run r13). The kit's
Liberty charges an SRAM's internal power on every clock edge whatever its
enable, where a real SRAM draws less while deselected, so that part of the
saving rests on the kit's model and is an estimate. The logic cells draw
32.00 mW (31.5 mW in r15, 35.1 mW in r13).

``make power-breakdown`` gives every logic cell a unit. Cells that synthesis
or the layout flow named apart from the RTL are traced forward to the flops,
SRAM pins and output ports that they reach, and their power is split over the
units of those endpoints. The table below gives the split of run r32.

========================  ======  ======
Unit                      Cells   mW
========================  ======  ======
Walkers (four)            37,352  12.71
Ingest                    14,437   7.76
Column buffer             24,420   3.93
Column builder            14,593   2.88
Walk control               3,142   1.39
Drain                      2,728   1.37
Row buffer                 1,594   1.15
Configuration              1,815   0.56
Spare cells                1,059   0.19
Schema store                 140   0.05
Other                         35   0.01
========================  ======  ======

The spare row holds the spare flops' clock and leakage. Other holds the reset
synchronizers and the cells ahead of ``scan_out``. Every traced cell reaches
an endpoint. 2.6 mW of the total comes from cells that reach more than one unit
and is split between them.

5 Spare cells
=============

The 40 spare clusters (specification, section 10) are placed on the grid
below, by name ``c<column>r<row>``, and fixed. Every cluster's centre lies
within 0.05 um of its place. The walker strip's clusters c1r0 to c1r4 are
small, and all others full. Every placed logic cell of run r32 lies within
28.2 um of a cluster.

======  ========  ====================  =====================
Column  x (um)    Channel               Kind, rows r0 to r7
======  ========  ====================  =====================
c0      13.2      west strip            full
c1      57.4      walker strip          small r0 to r4, full r5 to r7
c2      101.0     column builder        full
c3      144.4     value channel         full
c4      182.7     east strip            full
======  ========  ====================  =====================

The rows lie at y = 19.98, 55.62, 91.26, 126.90, 162.54, 198.18, 233.82 and
269.46 um. Release 1.6 has the same grid. Release 1.7's columns lie at x =
9.9, 52.9, 97.4, 132.8 and 168.0 um and its rows at y = 18.2, 50.4, 82.5,
114.6, 146.8, 178.9, 211.0 and 243.1 um (specification, section 12.3).
``make spares-check`` counts every cluster's cells against the
plan in flow/spare_plan.tcl on the final database, measures the reach, and
finds the metal revision bits whole. The spare flops' clock pins are on
``core_clk``, and their D pins and every other spare input are tied low
through the cluster's tie cells (``spare_*``).

6 Metal revision
================

The eight bits of ``REVISION[7:0]`` are placed as tie-low, buffer and
tie-high cells abutted in a row from (120, 258) um, beside the AHB-Lite
register logic, and from (110, 230) um in release 1.7. At metal revision 0
each buffer's input is on its tie-low cell, as in releases 1.5, 1.6 and 1.7.
A metal-only change sets a bit by moving that input to the tie-high cell
next to it, which takes wires and vias alone.


7 Metal-only changes
====================

A change of the function of a handed-off release is made on that release's
routed database in the metal layers only (specification, section 10.3). No
such change has been made on releases 1.5, 1.6 and 1.7. Release 1.2.1 was
made on release 1.2's database by the steps below, and its files in eco/
rebuild it at commit bb3c442 (``make signoff-1.2.1``), outside the current
build. A later change on a database of release 1.5, 1.6 or 1.7 takes the
same steps with that release's database, start hash, sign-off configuration
and views.

1. The RTL and testbench change is a patch (release 1.2.1's is
   ``eco/metal_revision_1.patch`` with ``eco/metal_revision_1_bench.patch``),
   with ``METAL_REVISION`` of ``r2c_ahb`` raised by one. ``rtl/`` and ``tb/``
   are not edited, so that make still rebuilds the release. The patch is
   applied to a copy, and the copy is synthesized for sign-off's equivalence
   check.
2. The layout edits are a script on the release's database (release 1.2.1's
   is ``eco/changes.tcl``). They find the nets from the cells and pins that
   they join, take spare cells (prefix ``spare_``) from the clusters nearest
   the logic, and flip the revision bits by moving each buffer's input
   (``u_keep/A``) between its tie-low and tie-high cells. The spares used
   are listed beside the script (``eco/used_spares.txt``).
3. The stage stops unless the rebuilt start DEF has the release's sha256
   (sections 8 to 10). It then applies the edits. A net that loses a pin
   keeps its wire less the branch to that pin, a net that gains one keeps
   its wire and gets a new branch, new nets are routed, and every other wire
   is held while the router runs. The stage stops if a cell or filler would
   be added, removed, moved or resized, if a net is left unrouted, if the
   router or its check of the released wires leaves a marker, if a held wire
   moves or if a kept path is lost. It writes the final database, GDS, DEF
   and netlist into a folder of its own.
4. The views are written from the changed database, and the release's own
   checks run on it with every bad input, the spare check taking the list of
   used spares. A sign-off configuration of its own signs it off with the
   release's limits and a frozen table that keeps the base layers, pins, pin
   order and outline of the release's database, and the power by unit and
   the power with ``sram_clock_on`` at 1 are given.
5. The GDS, DEF and netlist of the change and its views are handed off.

The edits name cells of the release's database. A rebuilt database that
differs stops the stage at its hash check.

8 Release 1.5
=============

Release 1.5 is full-layer revision 1.5 (``REVISION`` 0x5232_1500) in the main
flow: the RTL synthesized at 1,111 ps and laid out with release 1.2's outline,
pins and settings (specification, section 10.4). It succeeds releases 1.2.1
and 1.2, whose abstract and pin order it keeps byte for byte. Its final
database is that of run r32 (final DEF sha256 9f7a42db...dc63), and sections 2
to 6 give its figures. In run r32 sign-off passed (SIGNOFF PASS, 29 checks),
and every own check of ``make base-final-checks`` passed, each bad input
failing its check.

Release 1.5 uses no spare cell. Its own spare check finds the 40 clusters
whole, with 820 spare gates, 80 spare flops and 150 tie cells, and the eight
metal revision pairs whole at metal revision 0x00, as do those of releases
1.6 and 1.7.

The hold buffers of release 1.5 are 535 on scan links, 423 on SRAM inputs
and 1,932 on functional paths, 228.9 um2 in all.

9 Release 1.6
=============

Release 1.6 is the 1 GHz grade: the RTL with ``core_clk`` at 1,000 ps,
synthesized and laid out anew in release 1.2's outline, pins and pin order
(specification, section 11). It succeeds release 1.3 with the same outline,
pins and abstract. Its final database is that of run r32 (final DEF sha256
5246f36a...4bea). The figures below come from r32's own checks and its
sign-off run. In run r32 every own check of ``make grade-final-checks``
passed, each bad input failing its check, and sign-off passed (SIGNOFF PASS,
30 checks).

The table below gives the Vt mix of the final database against release
1.5's, counted over every cell but fill, tap and macros. The limit on SLVT
is 0. The 997 clock cells of release 1.6 are all LVT.

=====================  ==================  ==================
Cells                  Release 1.5 (r32)   Release 1.6 (r32)
=====================  ==================  ==================
RVT                    93,430 (92.2 %)     86,917 (85.5 %)
LVT                    7,866 (7.8 %)       14,751 (14.5 %)
SLVT                   0                   0
All                    101,296             101,668
Hold buffers           2,890               3,966
=====================  ==================  ==================

The hold buffers of release 1.6 are 249 on scan links, 478 on SRAM inputs
and 3,239 on functional paths, 325.3 um2 in all. A stage after routing takes
out every one that sits on a setup-critical segment and that hold does
without (specification, section 11.4), 6 in run r32, and the closest of
those left lies 29.1 ps from the setup limit.

The table below gives the arrival of ``core_clk`` at its sinks in run r32,
measured as in section 3. The SRAM clock pins are estimates for the same
reason.

======  ==========================  ======  ============  ============  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Spread (ps)
======  ==========================  ======  ============  ============  ===========
SS      flops                       22,161         269.6         304.3         34.7
SS      SRAM clock pins (estimate)      19         304.6         336.1         31.5
SS      all sinks (estimate)        22,180         269.6         336.1         66.5
FF      flops                       22,161         161.2         182.4         21.2
FF      SRAM clock pins (estimate)      19         174.6         197.8         23.2
FF      all sinks (estimate)        22,180         161.2         197.8         36.6
======  ==========================  ======  ============  ============  ===========

Each row-buffer bank is clocked after the mean of its walker's registers,
by 23.1 to 37.6 ps at SS and 7.9 to 20.2 ps at FF.

The block draws 115.71 mW in ``func`` at TT on the reference workload in
run r32, against the limit of 133.3 mW. Of it, 57.3 mW is the
specification's fixed macro power at full rate at 1 GHz, 23.60 mW the SRAMs'
Liberty power and 34.77 mW the logic cells (release 1.5: 51.5, 21.58 and
32.00 mW). The figure rests on the SRAMs' typical-only Liberty and is an
estimate. The table below gives the power breakdown of r32 by class, without
the fixed macro power.

=============  =======  =====
Class          Cells    mW
=============  =======  =====
SRAMs          19       23.60
Flops          22,266   17.04
Clock tree     997      7.78
Hold buffers   3,966    0.49
Combinational  74,439   9.46
All            101,687  58.37
=============  =======  =====

Of the 2.48 mW of leakage, 2.45 mW is in the SRAMs, 0.020 mW in LVT cells
and 0.012 mW in RVT cells. With ``sram_clock_on`` at 1 the block drew
143.79 mW on the same workload, 108.62 mW of it in the macros (run r34).

10 Release 1.7
==============

Release 1.7 is the compact derivative: release 1.5's netlist at 900 MHz, laid
out anew in a die of 45,840 um2 with release 1.2's ports and pin order along
each edge (specification, section 12). It succeeds release 1.4 with the same
die, pins and abstract. Its final database is that of run r32 (final DEF
sha256 e8218385...1094). The figures below come from r32's own checks,
except the power figures, which are run r34's. In runs r32, r34 and r35
every own check of ``make compact-final-checks`` passed, each bad input
failing its check, and in release run r35 sign-off passed (SIGNOFF PASS, 29
checks) with the same figures.

The table below gives the Vt mix of the final database against release
1.5's, counted over every cell but fill, tap and macros. The limit on SLVT
is 0. The 1,011 clock cells of release 1.7 are all LVT.

=====================  ==================  ==================
Cells                  Release 1.5 (r32)   Release 1.7 (r32)
=====================  ==================  ==================
RVT                    93,430 (92.2 %)     90,445 (89.4 %)
LVT                    7,866 (7.8 %)       10,770 (10.6 %)
SLVT                   0                   0
All                    101,296             101,215
Hold buffers           2,890               3,196
=====================  ==================  ==================

The hold buffers of release 1.7 are 344 on scan links, 552 on SRAM inputs
and 2,300 on functional paths, 252.7 um2 in all. None sits within 25 ps of
the setup limit, and the closest lies 71.2 ps from it, on the drain's paths
from ``col_tready`` and ``core_rst_n`` to its ``col_tvalid`` register.

The table below gives the arrival of ``core_clk`` at its sinks in run r32,
measured as in section 3. The SRAM clock pins are estimates for the same
reason.

======  ==========================  ======  ============  ============  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Spread (ps)
======  ==========================  ======  ============  ============  ===========
SS      flops                       22,161         267.3         301.8         34.6
SS      SRAM clock pins (estimate)      19         299.0         321.4         22.4
SS      all sinks (estimate)        22,180         267.3         321.4         54.2
FF      flops                       22,161         160.5         192.6         32.1
FF      SRAM clock pins (estimate)      19         176.0         196.9         20.9
FF      all sinks (estimate)        22,180         160.5         196.9         36.4
======  ==========================  ======  ============  ============  ===========

Each row-buffer bank is clocked after the mean of its walker's registers, by
20.0 to 43.8 ps at SS and 10.6 to 28.0 ps at FF. The SRAM clock step of
release 1.7 aims at 16 to 28 ps after the reference registers at SS and at
least 15 ps at FF on the tree's estimates (specification, section 12.4).

The block drew 104.40 mW in ``func`` at TT on the reference workload in run
r34, against the limit of 120.0 mW. Of it, 51.5 mW is the specification's
fixed macro power, 21.58 mW the SRAMs' Liberty power and 31.32 mW the logic
cells (release 1.5: 51.5, 21.58 and 32.00 mW). The figure rests on the SRAMs'
typical-only Liberty and is an estimate. The table below gives the power
breakdown of r34 by class, without the fixed macro power.

=============  =======  =====
Class          Cells    mW
=============  =======  =====
SRAMs          19       21.58
Flops          22,266   15.41
Clock tree     1,011    6.81
Hold buffers   3,196    0.52
Combinational  74,742   8.58
All            101,234  52.90
=============  =======  =====

Of the 2.48 mW of leakage, 2.45 mW is in the SRAMs, 0.016 mW in the 10,770
LVT cells and 0.013 mW in the RVT cells. ``make power-breakdown`` gives the
LVT cells and their leakage by unit: most are in the column buffer (5,126
cells, 5.7 uW), the column builder (2,017, 3.6 uW) and the ingest (907,
2.5 uW). With ``sram_clock_on`` at 1 the block drew 129.61 mW on the same
workload, 97.94 mW of it in the macros (run r34).

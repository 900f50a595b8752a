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
smaller die. The figures of sections 2 to 6 are those of release 1.5's final
database in run r31, from its own checks and its sign-off run. Sections 8 to
10 give what each release is, and the figures of releases 1.6 and 1.7.

2 Vt mix
========

Cells are classed by instance name and origin. The clock tree holds the flow's
clock buffers (``clkbuf_*``), the clock gates (``*.u_icg``) and the SRAM clock
buffers (``sram_clkbuf_*``, ``sram_clkdelay_*``). Hold buffers are the
``hold*`` cells placed before the routed-block ECO. ECO cells are the cells
that the ECO adds, 295 in run r31. The spare cells and their tie cells
(section 5) count as logic. A cell that the ECO only resized stays in its own
class. The ECO places the fill cells again, so fill and tap cells form a class
of their own whatever their origin. The 19 macros are left out.

The table below gives the count and area of each class by Vt in release
1.5, printed by ``make handoff-tables`` on a working build whose final DEF
equals run r31's. The limit on SLVT is 0.

====================  =========  =======  =========  =======  ==========  ========
Class                 RVT cells  RVT um2  LVT cells  LVT um2  SLVT cells  SLVT um2
====================  =========  =======  =========  =======  ==========  ========
logic                    91,228   15,408      6,832      738           0         0
clock tree                    0        0      1,402      277           0         0
hold buffers              3,370      278          0        0           0         0
ECO cells                   295       17          0        0           0         0
fill and tap            149,807   22,151      8,177      965           0         0
all but fill and tap     94,893   15,704      8,234    1,015           0         0
====================  =========  =======  =========  =======  ==========  ========

The own count of run r31 agrees: 94,893 RVT cells (92.0 %), 8,234 LVT cells
(8.0 %) and no SLVT cell over every cell but fill, tap and macros, and the
1,417 clock cells all LVT.

3 Clock tree
============

The insertion delay of ``core_clk`` is the latest arrival of its rising edge
at any sink, and its skew is the spread of the arrivals. The table below gives
both at SS and FF in run r31, from the own clock check, measured from the port
on extracted wires without derate, over the flops and the 19 SRAM clock pins.
The rows that hold the SRAM clock pins are estimates, because the macros have
a typical view only and load the tree with it at every corner. The
specification's limits are 350 ps of insertion delay and 80 ps of skew at SS.

======  ==========================  ======  ============  ============  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Spread (ps)
======  ==========================  ======  ============  ============  ===========
SS      flops                       22,161         256.5         305.5         49.1
SS      SRAM clock pins (estimate)      19         285.7         321.3         35.6
SS      all sinks (estimate)        22,180         256.5         321.3         64.8
FF      flops                       22,161         154.0         186.9         32.8
FF      SRAM clock pins (estimate)      19         170.0         193.5         23.5
FF      all sinks (estimate)        22,180         154.0         193.5         39.5
======  ==========================  ======  ============  ============  ===========

The tree holds 120 clock gates (ICGx4, LVT), one in each SRAM's path between
its clock buffer and its clock pin, 64 for the ingest's staging entries and 37
for the walkers, the column builder and the column buffer. The SRAM clock pins
therefore see the edge after a gate, 285.7 to 321.3 ps at SS and 170.0 to
193.5 ps at FF. Each row-buffer bank is clocked after the mean of its walker's
registers, by 16.9 to 44.9 ps at SS and 3.0 to 25.6 ps at FF. The flops
include the 80 spare flops, which the tree reaches from nearby leaves like any
other flop.

4 Power
=======

The block draws 105.34 mW in ``func`` at TT on the reference workload in run
r31, against 104.7 mW in release 1.1 (run r15) and 135.4 mW in release 1.0
(run r13). Of it, 51.5 mW is the specification's fixed macro power at full
rate and 21.66 mW the SRAMs' Liberty power, which the SRAM clock gates of
release 1.1 brought down from 48.8 mW in release 1.0 (run r13). The kit's
Liberty charges an SRAM's internal power on every clock edge whatever its
enable, where a real SRAM draws less while deselected, so that part of the
saving rests on the kit's model and is an estimate. The logic cells draw
32.19 mW (31.5 mW in r15, 35.1 mW in r13).

``make power-breakdown`` gives every logic cell a unit. Cells that synthesis
or the layout flow named apart from the RTL are traced forward to the flops,
SRAM pins and output ports that they reach, and their power is split over the
units of those endpoints. The table below gives the split of run r31.

========================  ======  ======
Unit                      Cells   mW
========================  ======  ======
Walkers (four)            37,749  12.76
Ingest                    14,176   7.63
Column buffer             25,630   4.09
Column builder            14,622   2.92
Walk control               3,146   1.39
Drain                      2,791   1.36
Row buffer                 1,939   1.25
Configuration              1,832   0.56
Spare cells                1,054   0.17
Schema store                 153   0.06
Other                         54   0.01
========================  ======  ======

The spare row holds the spare flops' clock and leakage. Other holds the reset
synchronizers, the cells ahead of ``scan_out`` and 19 cells that reach no
endpoint. 2.7 mW of the total comes from cells that reach
more than one unit and is split between them.

5 Spare cells
=============

The 40 spare clusters (specification, section 10) are placed on the grid
below, by name ``c<column>r<row>``, and fixed. Every cluster's centre lies
within 0.05 um of its place. The walker strip's clusters c1r0 to c1r4 are
small, and all others full. Every placed logic cell of run r31 lies within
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
database is that of run r31 (final DEF sha256 c0735ad8...a0e5), and sections 2
to 6 give its figures. In run r31 sign-off passed (SIGNOFF PASS, 29 checks),
and every own check of ``make base-final-checks`` passed, each bad input
failing its check.

Release 1.5 uses no spare cell. Its own spare check finds the 40 clusters
whole, with 820 spare gates, 80 spare flops and 150 tie cells, and the eight
metal revision pairs whole at metal revision 0x00, as do those of releases
1.6 and 1.7.

The hold buffers of release 1.5 are 472 on scan links, 704 on SRAM inputs
and 2,489 on functional paths, 295.4 um2 in all.

9 Release 1.6
=============

Release 1.6 is the 1 GHz grade: the RTL with ``core_clk`` at 1,000 ps,
synthesized and laid out anew in release 1.2's outline, pins and pin order
(specification, section 11). It succeeds release 1.3 with the same outline,
pins and abstract. Its final database is that of run r31 (final DEF sha256
59622411...89c2). The figures below come from r31's own checks and its
sign-off run. In run r31 every own check of ``make grade-final-checks``
passed, each bad input failing its check, and sign-off passed (SIGNOFF PASS,
30 checks).

The table below gives the Vt mix of the final database against release
1.5's, counted over every cell but fill, tap and macros. The limit on SLVT
is 0. The 1,166 clock cells of release 1.6 are all LVT.

=====================  ==================  ==================
Cells                  Release 1.5 (r31)   Release 1.6 (r31)
=====================  ==================  ==================
RVT                    94,893 (92.0 %)     79,045 (78.3 %)
LVT                    8,234 (8.0 %)       21,889 (21.7 %)
SLVT                   0                   0
All                    103,127             100,934
Hold buffers           3,665               3,246
=====================  ==================  ==================

The hold buffers of release 1.6 are 366 on scan links, 374 on SRAM inputs
and 2,506 on functional paths, 265.1 um2 in all. A stage after routing takes
out every one that sits on a setup-critical segment and that hold does
without (specification, section 11.4), 15 in run r31, and the closest of
those left lies 40.1 ps from the setup limit.

The table below gives the arrival of ``core_clk`` at its sinks in run r31,
measured as in section 3. The SRAM clock pins are estimates for the same
reason.

======  ==========================  ======  ============  ============  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Spread (ps)
======  ==========================  ======  ============  ============  ===========
SS      flops                       22,161         278.4         320.5         42.1
SS      SRAM clock pins (estimate)      19         298.7         327.7         29.0
SS      all sinks (estimate)        22,180         278.4         327.7         49.3
FF      flops                       22,161         166.9         201.5         34.5
FF      SRAM clock pins (estimate)      19         177.2         200.3         23.1
FF      all sinks (estimate)        22,180         166.9         201.5         34.5
======  ==========================  ======  ============  ============  ===========

Each row-buffer bank is clocked after the mean of its walker's registers,
by 15.8 to 33.5 ps at SS and 3.6 to 17.6 ps at FF.

The block draws 115.88 mW in ``func`` at TT on the reference workload in
run r31, against the limit of 133.3 mW. Of it, 57.3 mW is the
specification's fixed macro power at full rate at 1 GHz, 23.70 mW the SRAMs'
Liberty power and 34.84 mW the logic cells (release 1.5: 51.5, 21.66 and
32.19 mW). The figure rests on the SRAMs' typical-only Liberty and is an
estimate. The table below gives the power breakdown of r31 by class, without
the fixed macro power.

=============  =======  =====
Class          Cells    mW
=============  =======  =====
SRAMs          19       23.70
Flops          22,265   17.11
Clock tree     1,166    7.76
Hold buffers   3,246    0.51
Combinational  74,257   9.45
All            100,953  58.54
=============  =======  =====

Of the 2.49 mW of leakage, 2.45 mW is in the SRAMs, 0.027 mW in LVT cells
and 0.011 mW in RVT cells. With ``sram_clock_on`` at 1 the block draws
144.10 mW on the same workload, 108.86 mW of it in the macros.

10 Release 1.7
==============

Release 1.7 is the compact derivative: release 1.5's netlist at 900 MHz, laid
out anew in a die of 45,840 um2 with release 1.2's ports and pin order along
each edge (specification, section 12). It succeeds release 1.4 with the same
die, pins and abstract. Its final database is that of run r31 (final DEF
sha256 9200400f...21cd). The figures below come from r31's own checks and its
sign-off run. In run r31 every own check of ``make compact-final-checks``
passed, each bad input failing its check, and sign-off's verdict is [r31:
missing].

The table below gives the Vt mix of the final database against release
1.5's, counted over every cell but fill, tap and macros. The limit on SLVT
is 0. The 1,258 clock cells of release 1.7 are all LVT.

=====================  ==================  ==================
Cells                  Release 1.5 (r31)   Release 1.7 (r31)
=====================  ==================  ==================
RVT                    94,893 (92.0 %)     97,073 (94.3 %)
LVT                    8,234 (8.0 %)       5,826 (5.7 %)
SLVT                   0                   0
All                    103,127             102,899
Hold buffers           3,665               3,755
=====================  ==================  ==================

The hold buffers of release 1.7 are 457 on scan links, 563 on SRAM inputs
and 2,735 on functional paths, 306.6 um2 in all. None sits within 25 ps of
the setup limit, and the closest lies 42.6 ps from it, on the W2 path from
walker 2 to row bank 2.

The table below gives the arrival of ``core_clk`` at its sinks in run r31,
measured as in section 3. The SRAM clock pins are estimates for the same
reason.

======  ==========================  ======  ============  ============  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Spread (ps)
======  ==========================  ======  ============  ============  ===========
SS      flops                       22,161         260.9         288.9         28.0
SS      SRAM clock pins (estimate)      19         275.0         320.1         45.1
SS      all sinks (estimate)        22,180         260.9         320.1         59.2
FF      flops                       22,161         160.0         180.6         20.6
FF      SRAM clock pins (estimate)      19         166.6         191.2         24.6
FF      all sinks (estimate)        22,180         160.0         191.2         31.2
======  ==========================  ======  ============  ============  ===========

Each row-buffer bank is clocked after the mean of its walker's registers, by
25.8 to 46.1 ps at SS and 10.8 to 22.4 ps at FF. The SRAM clock step of
release 1.7 aims at 16 to 28 ps after the reference registers at SS and at
least 15 ps at FF on the tree's estimates (specification, section 12.4).

The block draws 105.31 mW in ``func`` at TT on the reference workload in
run r31, against the limit of 120.0 mW. Of it, 51.5 mW is the
specification's fixed macro power, 21.66 mW the SRAMs' Liberty power and
32.15 mW the logic cells (release 1.5: 51.5, 21.66 and 32.19 mW). The figure
rests on the SRAMs' typical-only Liberty and is an estimate. The table below
gives the power breakdown of r31 by class, without the fixed macro power.

=============  =======  =====
Class          Cells    mW
=============  =======  =====
SRAMs          19       21.66
Flops          22,265   15.46
Clock tree     1,258    7.41
Hold buffers   3,755    0.63
Combinational  75,621   8.65
All            102,918  53.81
=============  =======  =====

Of the 2.47 mW of leakage, 2.45 mW is in the SRAMs, 0.011 mW in the 5,826
LVT cells and 0.014 mW in the RVT cells. ``make power-breakdown`` gives the
LVT cells and their leakage by unit: most are in the column buffer (2,535
cells, 3.2 uW), the column builder (993, 2.1 uW) and the ingest (709,
2.5 uW). With ``sram_clock_on`` at 1 the block draws 130.64 mW on the same
workload, 98.12 mW of it in the macros (run r31).

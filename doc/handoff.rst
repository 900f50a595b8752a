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
the *r2c integration* note. The figures below are those of the final database
of run r17 (release 1.2), printed by ``make handoff-tables``. Release 1.2.1
(run r20) changes only the metal layers and the connections of 36 spare
cells that 1.2 already placed, and its Vt mix, clock arrivals and power at
``sram_clock_on`` = 0 came out equal; section 8 gives what it changes.
Release 1.3, the 1 GHz grade, is laid out anew, and section 9 gives its
figures.

2 Vt mix
========

Cells are classed by instance name and origin. The clock tree holds the
flow's clock buffers (``clkbuf_*``), the clock gates (``*.u_icg``) and the SRAM
clock buffers (``sram_clkbuf_*``, ``sram_clkdelay_*``). Hold buffers are the ``hold*`` cells placed
before the routed-block ECO. ECO cells are the cells that the ECO adds, 384
in run r17. The spare cells and their tie cells (section 5) count as logic.
A cell that the ECO only resized stays in
its own class. The ECO places the fill cells again, so fill and tap cells form
a class of their own whatever their origin. The 19 macros are left out.

The table below gives the count and area of each class by Vt in run r17. The
limit on SLVT is 0.

====================  =========  =======  =========  =======  ==========  ========
Class                 RVT cells  RVT um2  LVT cells  LVT um2  SLVT cells  SLVT um2
====================  =========  =======  =========  =======  ==========  ========
logic                    87,823   15,006      9,953    1,039           0         0
clock tree                    0        0      1,295      285           0         0
hold buffers              2,779      229          0        0           0         0
ECO cells                   384       22          0        0           0         0
fill and tap            146,678   21,773     12,805    1,480           0         0
all but fill and tap     90,986   15,257     11,248    1,324           0         0
====================  =========  =======  =========  =======  ==========  ========

3 Clock tree
============

The insertion delay of ``core_clk`` is the latest arrival of its rising edge
at any sink, and its skew is the spread of the arrivals. The table below gives
both at SS and FF in run r17, measured from the port on extracted wires
without derate, over the flops and the 19 SRAM clock pins. The rows that hold
the SRAM clock pins are estimates, because the macros have a typical view only
and load the tree with it at every corner. The specification's limits are
350 ps of insertion delay and 80 ps of skew at SS.

======  ==========================  ======  ============  ============  =========  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Mean (ps)  Spread (ps)
======  ==========================  ======  ============  ============  =========  ===========
SS      flops                       22,160         249.2         281.1      264.0         31.8
SS      SRAM clock pins (estimate)      19         278.1         316.2      287.8         38.1
SS      all sinks (estimate)        22,179         249.2         316.2      264.0         67.0
FF      flops                       22,160         144.0         163.2      155.4         19.3
FF      SRAM clock pins (estimate)      19         155.1         179.2      162.2         24.1
FF      all sinks (estimate)        22,179         144.0         179.2      155.4         35.2
======  ==========================  ======  ============  ============  =========  ===========

The tree holds 120 clock gates (ICGx4, LVT), one in each SRAM's path
between its clock buffer and its clock pin, 64 for the ingest's staging
entries and 37 for the walkers, the column builder and the column buffer.
The SRAM clock pins therefore see the edge after a gate, 278.1 to 316.2 ps
at SS and 155.1 to 179.2 ps at FF. Each row-buffer bank is clocked after
the mean of its walker's registers, by 18.1 to 31.1 ps at SS and 2.3 to
11.7 ps at FF. The flops include the 80 spare flops, which the tree reaches
from nearby leaves like any other flop.

4 Power
=======

The block draws 105.5 mW in ``func`` at TT on the reference workload in run
r17, against 104.7 mW in release 1.1 (run r15) and 135.4 mW in release 1.0
(run r13). Of it, 51.5 mW is the specification's fixed macro power at full
rate and 21.7 mW the SRAMs' Liberty power, which the SRAM clock gates brought
down from 48.8 mW in release 1.1. The
kit's Liberty charges an SRAM's internal power on every clock edge whatever
its enable, where a real SRAM draws less while deselected, so that part of
the saving rests on the kit's model and is an estimate. The logic cells draw
32.3 mW (31.5 mW in r15, 35.1 mW in r13).

``make power-breakdown`` gives every logic cell a unit. Cells that synthesis
or the layout flow named apart from the RTL are traced forward to the flops,
SRAM pins and output ports that they reach, and their power is split over the
units of those endpoints. The table below gives the split of run r17.

========================  ======  ======
Unit                      Cells   mW
========================  ======  ======
Walkers (four)            37,905  12.86
Ingest                    14,246   7.74
Column buffer             25,122   4.06
Column builder            14,525   2.91
Walk control               3,059   1.39
Drain                      2,732   1.34
Row buffer                 1,656   1.21
Configuration              1,788   0.56
Spare cells                1,054   0.17
Schema store                 132   0.06
Other                         34   0.01
========================  ======  ======

The spare row holds the spare flops' clock and leakage. Other holds the reset
synchronizers and the cells ahead of ``scan_out``. 2.7 mW of the total comes
from cells that reach more than one unit and is split between them.

5 Spare cells
=============

The 40 spare clusters (specification, section 10) are placed on the grid
below, by name ``c<column>r<row>``, and fixed. Every cluster's centre lies
within 0.05 um of its place. The walker strip's clusters c1r0 to c1r4 are
small, and all others full. Every placed logic cell of run r17 lies within
28.0 um of a cluster.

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
269.46 um. ``make spares-check`` counts every cluster's cells against the
plan in flow/spare_plan.tcl on the final database, measures the reach, and
finds the metal revision bits whole. The spare flops' clock pins are on
``core_clk``, and their D pins and every other spare input are tied low
through the cluster's tie cells (``spare_*``).

6 Metal revision
================

The eight bits of ``REVISION[7:0]`` are placed as tie-low, buffer and
tie-high cells abutted in a row from (120, 258) um, beside the AHB-Lite
register logic. At metal revision 0 each buffer's input is on its
tie-low cell. A metal-only change sets a bit by moving that input to the
tie-high cell next to it, which takes wires and vias alone.


7 Metal-only changes
====================

A change of the function after release 1.2 is made on 1.2's routed database
in the metal layers only (specification, section 10.3). Release 1.2.1 was
made by the procedure below, which ``make signoff`` runs from a clean
checkout.

1. The RTL and testbench change is a patch in eco/
   (``eco/metal_revision_1.patch``), with ``METAL_REVISION`` of ``r2c_ahb``
   raised by one. ``rtl/`` and ``tb/`` are not edited, so that make still
   rebuilds release 1.2. ``make eco-source`` applies it to a copy in
   ``build/eco/src``, and ``make eco-synth`` synthesizes the copy for
   sign-off's equivalence check.
2. The layout edits are ``eco/changes.tcl``. They find the nets of the 1.2
   database from the cells and pins that they join, take spare cells
   (prefix ``spare_``) from the clusters nearest the logic, and flip the
   revision bits by moving each buffer's input (``u_keep/A``) between its
   tie-low and tie-high cells. The spares used are listed in
   ``eco/used_spares.txt``.
3. ``make eco-layout`` stops unless the rebuilt start DEF has 1.2's sha256
   (``eco/start_def.sha256``). It then applies the edits. A net that loses
   a pin keeps its wire less the branch to that pin, a net that gains one
   keeps its wire and gets a new branch, new nets are routed, and every
   other wire is held while the router runs. The stage stops if a cell or
   filler would be added, removed, moved or resized, if a net is left
   unrouted, if the router or its check of the released wires leaves a
   marker, if a held wire moves or if a kept path is lost.
   ``make eco-finish`` writes the final database, GDS, DEF and netlist into
   ``build/eco/flow/final/``.
4. ``make eco-views`` writes the views of the ECO's database, and ``make
   eco-final-checks`` runs the own checks on it with every bad input.
   ``signoff/r2c_eco.toml`` signs it off with the same limits and a frozen
   table that keeps the base layers, pins, pin order and outline of the 1.2
   database, and ``make eco-power`` gives the power by unit and the power
   with ``sram_clock_on`` at 1.
5. The GDS, DEF and netlist of ``build/eco/flow/final/`` and the views in
   ``views/`` are handed off.

The edits name cells of the 1.2 database. A rebuilt 1.2 database that
differs stops the stage at its hash check.

8 Release 1.2.1
===============

Release 1.2.1 is metal revision 1 (``REVISION`` 0x5232_1201). It adds
``CONTROL[1]`` (``sram_clock_on``), which holds the 19 SRAM clock gates open
(specification, section 10.4). The table below gives the stage's record on
the release run r20.

=======================================  ===================================
Item                                     Run r20
=======================================  ===================================
Start DEF sha256                         2c345cd2...1702c2, release 1.2's
Nets touched                             90
Nets made                                36
Wires kept, of which branched            51, 24
Wires routed anew (whole wire led to     1 (``answer_rdata_q[1]``'s register
a dropped pin)                           value term)
Other nets moved                         0
Kept paths lost                          0
Router markers, after release of holds   0, 0
Cells added, removed, moved, resized     0, 0, 0, 0
Nets rerouted (sign-off's count)         90
=======================================  ===================================

The change uses 36 spare cells in 17 clusters, listed with the cells left in
each cluster below. Clusters not listed are whole (24 cells in a full
cluster, 12 in a small one, c1r0 to c1r4). 864 spare cells are left.

=======  ====  ====  ==============================================================
Cluster  Used  Left  Cells used
=======  ====  ====  ==============================================================
c1r1     3     9     ``ao22x1_r_9``, ``invx4_r_1``, ``nor2x1_r_5``
c1r2     4     8     ``ao22x1_r_9``, ``bufx4_r_3``, ``invx4_r_1``, ``nor2x1_r_5``
c1r3     3     9     ``ao22x1_r_9``, ``invx4_r_1``, ``nor2x1_r_5``
c1r4     3     9     ``ao22x1_r_9``, ``invx4_r_1``, ``nor2x1_r_5``
c1r5     1     23    ``bufx4_r_6``
c2r7     7     17    ``ao22x1_r_19``, ``aoi21x1_r_14``, ``bufx4_r_6``,
                     ``dffhqnx1_r_20``, ``invx2_r_0``, ``nor2x1_r_11``,
                     ``nor2x1_r_12``
c3r1     1     23    ``ao22x1_r_19``
c3r2     1     23    ``ao22x1_r_19``
c3r3     2     22    ``ao22x1_r_19``, ``bufx4_r_6``
c3r4     1     23    ``ao22x1_r_19``
c3r5     3     21    ``ao22x1_r_19``, ``invx2_r_0``, ``nor2x1_r_11``
c3r6     1     23    ``bufx4_r_6``
c3r7     1     23    ``ao22x1_r_19``
c4r1     1     23    ``ao22x1_r_19``
c4r2     1     23    ``ao22x1_r_19``
c4r3     1     23    ``ao22x1_r_19``
c4r4     2     22    ``ao22x1_r_19``, ``bufx4_r_6``
=======  ====  ====  ==============================================================

The walker strip's small clusters c1r1 to c1r4 have no ``AO22`` and no
``NOR2`` left, so a later change that needs an OR there must take it from
their ``NAND2`` and inverters or from c1r5. The used spare flop
``spare_c2r7_dffhqnx1_r_20`` is clocked from its own tree leaf, as placed in
1.2, and is the only functional flop off the scan chains.

9 Release 1.3
=============

Release 1.3 is release 1.2.1's function with ``core_clk`` at 1,000 ps,
synthesized and laid out anew in 1.2's outline, pins and pin order
(specification, section 11). Its final database is that of run r25, which
run r26 built again in a fresh clone and signed off. The figures below come
from r26's own checks and its sign-off run.

The table below gives the Vt mix of the final database against release
1.2's, counted over every cell but fill, tap and macros. The limit on SLVT
is 0. The 1,066 clock cells of release 1.3 are all LVT.

=====================  ==================  ==================
Cells                  Release 1.2 (r17)   Release 1.3 (r26)
=====================  ==================  ==================
RVT                    90,986 (89.0 %)     80,710 (79.7 %)
LVT                    11,248 (11.0 %)     20,587 (20.3 %)
SLVT                   0                   0
All                    102,234             101,297
Hold buffers           3,163               4,145
=====================  ==================  ==================

The hold buffers of release 1.3 are 275 on scan links, 480 on SRAM inputs and
3,390 on functional paths, 345.1 um2 in all. A stage after routing takes
out every one that sits on a setup-critical segment and that hold does
without (specification, section 11.4).

The table below gives the arrival of ``core_clk`` at its sinks in run r26,
measured as in section 3. The SRAM clock pins are estimates for the same
reason. Run r23, whose tree and routes the release shares, gave the same
figures.

======  ==========================  ======  ============  ============  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Spread (ps)
======  ==========================  ======  ============  ============  ===========
SS      flops                       22,161         269.2         301.0         31.8
SS      SRAM clock pins (estimate)      19         295.7         329.3         33.6
SS      all sinks (estimate)        22,180         269.2         329.3         60.1
FF      flops                       22,161         167.3         184.7         17.4
FF      SRAM clock pins (estimate)      19         176.4         198.0         21.6
FF      all sinks (estimate)        22,180         167.3         198.0         30.7
======  ==========================  ======  ============  ============  ===========

Each row-buffer bank is clocked after the mean of its walker's registers, by
13.6 to 40.0 ps at SS and 2.3 to 16.0 ps at FF.

The block draws 116.3 mW in ``func`` at TT on the reference workload in run
r26, against the limit of 133.3 mW. Of it, 57.3 mW is the specification's
fixed macro power at full rate at 1 GHz, 23.7 mW the SRAMs' Liberty power
and 35.3 mW the logic cells (51.5, 21.7 and 32.3 mW in release 1.2). The
figure rests on the SRAMs' typical-only Liberty and is an estimate. The
table below gives the power breakdown of r26 by class, without the fixed
macro power.

=============  =======  =====
Class          Cells    mW
=============  =======  =====
SRAMs          19       23.69
Flops          22,265   17.11
Clock tree     1,066    8.07
Hold buffers   4,145    0.67
Combinational  73,821   9.44
All            101,316  58.99
=============  =======  =====

Of the 2.49 mW of leakage, 2.45 mW is in the SRAMs, 0.026 mW in LVT cells
and 0.012 mW in RVT cells. With ``sram_clock_on`` at 1 the block draws
144.5 mW on the same workload, 108.9 mW of it in the macros (run r26).

10 Release 1.4
==============

Release 1.4 is release 1.2.1's function at 900 MHz in a smaller outline
(specification, section 12). Its final database is that of run r28, which
the release runs r29 and r30 built again in fresh clones (final DEF sha256
cd5194f3...0f58). In r30 sign-off and every own check passed, with the
same figures as r29. The figures below come from r29's own checks and its
sign-off run.

The table below gives the Vt mix of the final database against release
1.2's, counted over every cell but fill, tap and macros. The limit on SLVT
is 0. The 1,109 clock cells of release 1.4 are all LVT.

=====================  ==================  ==================
Cells                  Release 1.2 (r17)   Release 1.4 (r29)
=====================  ==================  ==================
RVT                    90,986 (89.0 %)     92,580 (91.1 %)
LVT                    11,248 (11.0 %)     9,024 (8.9 %)
SLVT                   0                   0
All                    102,234             101,604
Hold buffers           3,163               3,443
=====================  ==================  ==================

The hold buffers of release 1.4 are 242 on scan links, 460 on SRAM inputs
and 2,741 on functional paths, 284.0 um2 in all. None sits within 25 ps of
the setup limit; the closest lies 51.7 ps (on the W2 path from walker 3 to bank 7) from it.

The table below gives the arrival of ``core_clk`` at its sinks in run r29,
measured as in section 3. The SRAM clock pins are estimates for the same
reason.

======  ==========================  ======  ============  ============  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Spread (ps)
======  ==========================  ======  ============  ============  ===========
SS      flops                       22,161         283.0         311.5         28.5
SS      SRAM clock pins (estimate)      19         309.6         332.7         23.1
SS      all sinks (estimate)        22,180         283.0         332.7         49.7
FF      flops                       22,161         170.7         197.5         26.8
FF      SRAM clock pins (estimate)      19         181.8         200.2         18.4
FF      all sinks (estimate)        22,180         170.7         200.2         29.4
======  ==========================  ======  ============  ============  ===========

Each row-buffer bank is clocked after the mean of its walker's registers, by
13.2 to 38.4 ps at SS and 2.9 to 19.2 ps at FF. The SRAM clock step of
release 1.4 aims at 16 to 28 ps after the reference registers at SS and at
least 15 ps at FF on the tree's estimates (specification, section 12.4).

The block draws 104.97 mW in ``func`` at TT on the reference workload in
run r29, against the limit of 120.0 mW. Of it, 51.5 mW is the
specification's fixed macro power, 21.7 mW the SRAMs' Liberty power and
31.8 mW the logic cells (release 1.2.1: 51.5, 21.7 and 32.3 mW). The figure
rests on the SRAMs' typical-only Liberty and is an estimate. The table below
gives the power breakdown of r29 by class, without the fixed macro power.

=============  =======  =====
Class          Cells    mW
=============  =======  =====
SRAMs          19       21.67
Flops          22,265   15.48
Clock tree     1,109    6.94
Hold buffers   3,443    0.57
Combinational  74,787   8.80
All            101,623  53.47
=============  =======  =====

Of the 2.48 mW of leakage, 2.45 mW is in the SRAMs, 0.014 mW in the 9,024
LVT cells and 0.013 mW in the RVT cells. ``make power-breakdown`` gives the
LVT cells and their leakage by unit: most are in the column buffer (4,775
cells, 5.2 uW), the column builder (1,276, 2.8 uW) and the ingest (684,
2.3 uW). With ``sram_clock_on`` at 1 the block draws 130.26 mW on the same
workload, 98.13 mW of it in the macros (run r29).

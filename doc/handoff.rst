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
of run r17 (release 1.2), printed by ``make handoff-tables``.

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

A later change of the function is made on release 1.2's routed database in
the metal layers only (specification, section 10.3). The procedure below was
rehearsed once with metal revision 1 (run r18) and is not part of the
release.

1. Write the RTL and testbench change as a patch in eco/, with
   ``METAL_REVISION`` of ``r2c_ahb`` raised by one. ``rtl/`` and ``tb/`` are
   not edited, so that make still rebuilds release 1.2.
2. Write the layout edits in ``eco/changes.tcl``, using spare cells (prefix
   ``spare_``) near the logic that changes. For each revision bit that
   flips, move its buffer's input (``u_keep/A``) between its tie-low and
   tie-high cells.
3. Run ``make eco-rehearsal``. It synthesizes the patched copy, applies the
   edits, reroutes only the touched nets, finishes the layout into
   ``build/eco/flow/final/`` and reads ``REVISION`` from the patched RTL, the
   changed netlist and the 1.2 netlist. The stage stops if a cell or filler
   would be added, removed, moved or resized, if a net is left unrouted or if
   the router leaves markers.
4. Run ``make eco-checks-bad`` and ``make eco-signoff``, which runs
   ``signoff/r2c_eco.toml`` with the same limits and a frozen table that keeps
   the base layers, pins, pin order and outline of the 1.2 database.
5. Hand off the GDS, DEF and netlist of ``build/eco/flow/final/`` with the
   ``REVISION`` value read from the netlist.

The edits name cells and nets of the 1.2 database. A rebuilt 1.2 database
with other names stops the stage, and one with another placement needs the
slack of the edited paths checked again.

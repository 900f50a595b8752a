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
of run r15 (release 1.1), printed by ``make handoff-tables``.

2 Vt mix
========

Cells are classed by instance name and origin. The clock tree holds the
flow's clock buffers (``clkbuf_*``), the clock gates (``*.u_icg``) and the SRAM
clock buffers (``sram_clkbuf_*``, ``sram_clkdelay_*``). Hold buffers are the ``hold*`` cells placed
before the routed-block ECO. ECO cells are the cells that the ECO adds, in
run r13 all of them hold buffers. A cell that the ECO only resized stays in
its own class. The ECO places the fill cells again, so fill and tap cells form
a class of their own whatever their origin. The 19 macros are left out.

The table below gives the count and area of each class by Vt in run r15. The
limit on SLVT is 0.

====================  =========  =======  =========  =======  ==========  ========
Class                 RVT cells  RVT um2  LVT cells  LVT um2  SLVT cells  SLVT um2
====================  =========  =======  =========  =======  ==========  ========
logic                    89,839   15,325      5,740      614           0         0
clock tree                    0        0        995      246           0         0
hold buffers              2,975      243          0        0           0         0
ECO cells                   259       15          0        0           0         0
fill and tap            151,060   22,521      7,442      871           0         0
all but fill and tap     93,073   15,583      6,735      860           0         0
====================  =========  =======  =========  =======  ==========  ========

3 Clock tree
============

The insertion delay of ``core_clk`` is the latest arrival of its rising edge
at any sink, and its skew is the spread of the arrivals. The table below gives
both at SS and FF in run r15, measured from the port on extracted wires
without derate, over the flops and the 19 SRAM clock pins. The rows that hold
the SRAM clock pins are estimates, because the macros have a typical view only
and load the tree with it at every corner. The specification's limits are
350 ps of insertion delay and 80 ps of skew at SS.

======  ==========================  ======  ============  ============  =========  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Mean (ps)  Spread (ps)
======  ==========================  ======  ============  ============  =========  ===========
SS      flops                       22,080         264.7         295.6      276.5         30.9
SS      SRAM clock pins (estimate)      19         285.1         319.6      301.4         34.5
SS      all sinks (estimate)        22,099         264.7         319.6      276.6         55.0
FF      flops                       22,080         163.1         183.5      171.4         20.4
FF      SRAM clock pins (estimate)      19         171.5         191.4      180.9         19.8
FF      all sinks (estimate)        22,099         163.1         191.4      171.4         28.3
======  ==========================  ======  ============  ============  =========  ===========

The tree holds 120 clock gates (ICGx4, LVT), one in each SRAM's path
between its clock buffer and its clock pin, 64 for the ingest's staging
entries and 37 for the walkers, the column builder and the column buffer.
The SRAM clock pins therefore see the edge after a gate, 285.1 to 319.6 ps
at SS and 171.5 to 191.4 ps at FF. Each row-buffer bank is clocked after
the mean of its walker's registers, by 16.4 to 44.6 ps at SS and 1.3 to
19.3 ps at FF.

4 Power
=======

The block draws 104.7 mW in ``func`` at TT on the reference workload in run
r15, against 135.4 mW in release 1.0 (run r13). Of it, 51.5 mW is the
specification's fixed macro power at full rate and 21.7 mW the SRAMs'
Liberty power, which the SRAM clock gates brought down from 48.8 mW. The
kit's Liberty charges an SRAM's internal power on every clock edge whatever
its enable, where a real SRAM draws less while deselected, so that part of
the saving rests on the kit's model and is an estimate. The logic cells draw
31.5 mW (35.1 mW in r13).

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
of run r13, printed by ``make handoff-tables``.

2 Vt mix
========

Cells are classed by instance name and origin. The clock tree holds the
flow's clock buffers (``clkbuf_*``), the clock gates (``*.u_icg``) and the SRAM
clock buffers (``sram_clkbuf_*``). Hold buffers are the ``hold*`` cells placed
before the routed-block ECO. ECO cells are the cells that the ECO adds, in
run r13 all of them hold buffers. A cell that the ECO only resized stays in
its own class. The ECO places the fill cells again, so fill and tap cells form
a class of their own whatever their origin. The 19 macros are left out.

The table below gives the count and area of each class by Vt in run r13. The
limit on SLVT is 0.

====================  =========  =======  =========  =======  ==========  ========
Class                 RVT cells  RVT um2  LVT cells  LVT um2  SLVT cells  SLVT um2
====================  =========  =======  =========  =======  ==========  ========
logic                    93,981   15,495      9,531      990           0         0
clock tree                    0        0        683      167           0         0
hold buffers              2,583      215          0        0           0         0
ECO cells                   117        7          0        0           0         0
fill and tap            150,811   21,857     10,358    1,104           0         0
all but fill and tap     96,681   15,717     10,214    1,157           0         0
====================  =========  =======  =========  =======  ==========  ========

3 Clock tree
============

The insertion delay of ``core_clk`` is the latest arrival of its rising edge
at any sink, and its skew is the spread of the arrivals. The table below gives
both at SS and FF in run r13, measured from the port on extracted wires
without derate, over the flops and the 19 SRAM clock pins. The rows that hold
the SRAM clock pins are estimates, because the macros have a typical view only
and load the tree with it at every corner. The specification's limits are
350 ps of insertion delay and 80 ps of skew at SS.

======  ==========================  ======  ============  ============  =========  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Mean (ps)  Spread (ps)
======  ==========================  ======  ============  ============  =========  ===========
SS      flops                       22,080         254.1         280.6      267.0         26.5
SS      SRAM clock pins (estimate)      19         266.2         279.5      276.4         13.3
SS      all sinks (estimate)        22,099         254.1         280.6      267.0         26.5
FF      flops                       22,080         151.8         169.3      159.8         17.5
FF      SRAM clock pins (estimate)      19         159.9         169.7      165.2          9.8
FF      all sinks (estimate)        22,099         151.8         169.7      159.8         17.9
======  ==========================  ======  ============  ============  =========  ===========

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
of run r11, printed by ``make handoff-tables``.

2 Vt mix
========

Cells are classed by instance name and origin. The clock tree holds the
flow's clock buffers (``clkbuf_*``), the clock gates (``*.u_icg``) and the SRAM
clock buffers (``sram_clkbuf_*``). Hold buffers are the ``hold*`` cells placed
before the routed-block ECO. ECO cells are the cells that the ECO adds, in
run r11 all of them hold buffers. A cell that the ECO only resized stays in
its own class. The ECO places the fill cells again, so fill and tap cells form
a class of their own whatever their origin. The 19 macros are left out.

The table below gives the count and area of each class by Vt in run r11. The
limit on SLVT is 0.

====================  =========  =======  =========  =======  ==========  ========
Class                 RVT cells  RVT um2  LVT cells  LVT um2  SLVT cells  SLVT um2
====================  =========  =======  =========  =======  ==========  ========
logic                    89,994   15,062     13,170    1,429           0         0
clock tree                    0        0        695      172           0         0
hold buffers              5,638      463          0        0           0         0
ECO cells                 1,676       98          0        0           0         0
fill and tap            148,747   21,169     13,662    1,442           0         0
all but fill and tap     97,308   15,623     13,865    1,601           0         0
====================  =========  =======  =========  =======  ==========  ========

3 Clock tree
============

The insertion delay of ``core_clk`` is the latest arrival of its rising edge
at any sink, and its skew is the spread of the arrivals. The table below gives
both at SS and FF in run r11, measured from the port on extracted wires
without derate, over the flops and the 19 SRAM clock pins. The rows that hold
the SRAM clock pins are estimates, because the macros have a typical view only
and load the tree with it at every corner. The specification's limits are
350 ps of insertion delay and 80 ps of skew at SS.

======  ==========================  ======  ============  ============  =========  ===========
Corner  Sinks                        Count  Minimum (ps)  Maximum (ps)  Mean (ps)  Spread (ps)
======  ==========================  ======  ============  ============  =========  ===========
SS      flops                       22,080         266.9         292.8      278.2         25.9
SS      SRAM clock pins (estimate)      19         281.4         296.6      291.0         15.2
SS      all sinks (estimate)        22,099         266.9         296.6      278.2         29.8
FF      flops                       22,080         162.9         186.5      172.5         23.5
FF      SRAM clock pins (estimate)      19         174.6         188.9      179.7         14.4
FF      all sinks (estimate)        22,099         162.9         188.9      172.5         26.0
======  ==========================  ======  ============  ============  =========  ===========

==============================================
r08: first route to GDS, 95,400 cells
==============================================

The flow now runs from the RTL through the clock tree, global and
detailed routing, an ECO on the routed block, fill and the GDS merge in
3.5 to 6 minutes on 8 threads. This record covers the changes that took
the first route to a clean one, and the first whole sign-off run on it.
The RTL was the committed one of 95,400 cells (22,183 registers) after
synthesis.

1 Routing
=========

The first route of the trial tree's layout overflowed M6 on 1,075 gcell
edges and left 36 router markers::

  [INFO GRT-9010] 1074 gcell edges exceed the adjusted capacity by 1075 tracks; all have free tracks.
  [WARNING DRT-9910] 36 violations are left after 13 rounds; this layout does not close.

The overflow lay over the east column of value banks, where M1 to M4 are
the SRAMs' own and M6 is the only horizontal layer. The crossing nets
were the value banks' pins, the column buffer's queue registers, and scan
links: the stitch walked each band of flops as one U, so neighbours on
either side of an SRAM column came next in a chain. The markers were M4
shorts where stacked SRAMs touched, at their corner pins.

The fixes, each kept for a cause found in the reports:

* stacked SRAMs stand 0.96 um apart (``flow/macro_place.tcl``);
* the SRAM grid's M6 straps have a 5.76 um pitch instead of 2.88
  (``flow/pdn.tcl``);
* the column pins sit on the east edge above the SRAM stack, where the
  drain then gathers (``flow/pins.tcl``);
* scan chains take each part of a band between SRAM columns as a U of
  its own (``flow/scan_stitch.tcl``);
* M6 keeps a 15% reserve in global routing instead of 25%, since it
  holds no pins (``flow/fastroute.tcl``).

The table below gives the overflow after each step. Setup is the worst
slack at SS in the global-route stage.

==========================================  ===========  =============  =======
Layout                                      Overflow     Router         Setup
                                            (edges)      markers        (ps)
==========================================  ===========  =============  =======
trial tree's layout                         1,075        36             --
SRAM gap, M6 strap pitch 5.76 um            298          not routed     -160.1
column pins above the stack                 44           not routed     +29.9
M6 reserve 15%                              0            not routed     +25.5
scan parts between SRAM columns             0            0              +39.3
==========================================  ===========  =============  =======

The gate after global routing (``flow/global_route.tcl``) stopped the
second and third runs. It also stopped the fourth and fifth on a
congestion report left over from the third, since the router writes none
where no overflow is left; the stale reports are now removed before each
global route. The last row routed with no marker.

2 Constraints of the flow
=========================

The flow's SDC gave ``scan_en`` and ``test_mode`` 500 ps of input delay
against core_clk. Against the one-period bound of the crossing into
hclk, repair after the tree met 23,408 failing endpoints at -384 ps and
ended at -219 ps, having resized 34,600 cells. Both inputs change only
between modes and sign-off holds them by case analysis, so the flow now
gives them no delay; repair after the tree then starts from 558
endpoints and ends met at +26.8 ps.

3 Clock tree
============

The SRAM clock buffers had hung two levels above the nearest leaf. That
clocked the row banks about 25 ps before the flops, against the rule of
the specification (section 7), and their wires on the upper nets made
the walker and ingest flops the latest (79.8 ps of skew). Each SRAM
buffer now stands beside the nearest leaf buffer on that buffer's input
net, and is sized until the bank comes after the mean of its lane's
walker registers (``flow/sram_clocks.tcl``). The clock report now fails a
row bank that comes before its walkers.

On the routed layout of this run, timed on extracted wires, four banks
still came 2 to 5 ps early at SS (``final_clock_report.txt``)::

  SS core_clk: insertion 308.1 ps (limit 350), skew 52.0 ps over all sinks (limit 80), 52.0 ps over flops
  SS   row bank 5   -4.7 ps after walker 1 (mean 272.9 ps over 2204 registers)
  SS core_clk: FAIL

The estimates used in the tree stage put the banks 3 to 11 ps later
against their walkers than the extracted wires did, so the sizing window
was raised from 0-15 ps to 12-24 ps for the next run (r09).

4 Results
=========

The table below gives the figures of this run's final database.

==========================================  ============================
Figure                                      r08
==========================================  ============================
cells (without fill and taps)               112,470
hold buffers                                7,921
utilization, first placement and final      53.2 %, 54.6 %
Vt mix (logic cells)                        RVT 88.7 %, LVT 11.3 %, SLVT 0
core_clk insertion, skew at SS              308.1 ps, 52.0 ps
core_clk insertion, skew at FF              202.8 ps, 45.0 ps
setup, hold after the ECO (extracted)       +24.9 ps, +12.4 ps
W1, W2 worst slack at SS (extracted)        +94.5 ps, +24.9 ps
global-route overflow, router markers       0, 0
==========================================  ============================

The worst setup path is W2, from ``g_walker[0].u_walker.level_q[0]`` to
the address of ``u_rowbuf.g_bank[0]``. The ECO took hold from +4.5 to
+12.4 ps, on the flow's hold margin of 10 ps, with setup unchanged.

The floorplan check failed on this RTL: walker 0's registers came 69.6
um from row bank 0 (limit 60). Holding each walker's registers to its
lane's part of the channel by a region was tried on a copy of the flow
and dropped: the walkers' 2,204 registers each fill 60% of that area, and
global routing then overflowed on 110,765 edges.

5 Sign-off
==========

The whole sign-off run (``make signoff``, 38 minutes) ended::

  SIGNOFF FAIL r2c (not signed off): 15 passed; failed: bench, coverage, mutants, gatesim, equiv, rtl,
  structure, crossings, power, ir, parasitics, electrical, sdc, record; not applicable: frozen, antenna,
  rebuilt, levels, faults

Placement, macros, grid, routing, DRC, LVS, corners, slack, clocks,
constraints and exceptions passed. The figures of the run were::

  setup_slack_ns=0.03643 hold_slack_ns=0.012484 placed_cells=112470 utilisation_pct=54.63
  wire_length_um=969459 router_violations=0 drc_violations=0 drc_stock_markers=69449

The clocks check held the port registers to 26.6 ps of their mean at SS
(limit 55.6 ps) and the clock pins to a slew of 33.4 ps at TT (limit 60).
The DRC deck ran on 116 of the die's 580 windows.

The table below lists what failed and why. Every row stands in
``signoff/pending``.

==========================  ==================================================================
Check                       Cause
==========================  ==================================================================
gatesim, equiv, rtl,        the layout netlist named both a cell and a net
structure, crossings,       ``scan_en_tree_0_0``, which the netlist reader refuses; the
power, ir, parasitics       scan-enable nets are now named ``scan_en_net_*``
electrical                  ``row_tvalid`` drove an AND gate unbuffered, after placement
                            repair rebuilt its port buffer
sdc                         no port budget in the sign-off configuration for the scan
                            ports in func, or for any port in shift
record                      no row in ``runs/signoff.csv`` yet
bench                       two rows of the bench's pending list under which nothing fails
coverage, mutants           lines 86.25 %, branches 79.23 %, mutants 36.7 % and 60 %
==========================  ==================================================================

The routed layout is in ``r08_routed.png`` (supply nets hidden).

6 Not checked
=============

The sign-off run and the own checks above ran on this layout only. The
hand-off views (``make views``) were written from the layout before the
last RTL change and were only read back for their clock-to-output at
each corner.

.. ===========================================================================
.. r27_compact_first_route.rst : release 1.4 floorplan, route and timing
.. ===========================================================================

==========================================================
r27: the compact derivative from placement to sign-off
==========================================================

Release 1.4 lays release 1.2.1's netlist (the patched copy at 1,111 ps,
87,428 cells) out in the outline and strips that the specification derives
in section 12. This run took the derivation to a first placement, judged it
there and at global routing, routed it, and ran a whole sign-off of the
working build. The flow ran with ``make compact-place``, ``compact-cts``,
``compact-route`` and ``compact-finish`` on 8 threads (``CPUS=0-7
THREADS=8``). Placement took 1.4 minutes, the tree 1.5, global and detailed
routing 3.1 and the hold stage, ECO and finishing 3.1. The layout pictures
are ``r27_placed.png``, ``r27_routed.png`` and ``r27_cells.png``.

1 The floorplan at placement
============================

The floorplan check passed on the first global placement with 64.5 %
utilization against the 64 % target, 19 macros and 8 chains. The table below
gives the strips from ``make compact-channels``, on the first placement and
on the final database, with release 1.2's placement for comparison. Areas
are in um2, the wire demand is the worst of 16 cuts in nets.

=========  =============  ======================  =====================  ======
Strip      1.2 placed     1.4 placed              1.4 final              Width
=========  =============  ======================  =====================  ======
West       2,267, 36.1 %  1,916, 47.9 %, 283      1,980, 49.5 %, 299     15.55
Walker     4,366, 46.5 %  5,399, 57.0 %, 1,304    5,500, 58.1 %, 1,353   36.85
Builder    2,749, 39.0 %  2,287, 47.6 %, 458      2,322, 48.3 %, 477     18.70
Value      2,828, 40.1 %  2,555, 53.1 %, 644      2,660, 55.3 %, 667     18.70
East       1,691, 32.5 %  1,646, 44.5 %, 452      1,714, 46.4 %, 434     14.38
=========  =============  ======================  =====================  ======

The placer pulled about 1,000 um2 more into the walker strip than release 1.2
had there, mostly the column builder's input multiplexers, and left the
builder strip less full than the derivation assumed. W1 and W2 on placement
estimates came to +110.1 and +100.4 ps, against +103.6 and +104.8 ps on
release 1.2's placement timed by the same script, so the widths were kept.
The only failing endpoints at placement were four ingest registers from
``row_tdata`` (-46.5 ps) and one bank queue entry (-17.5 ps), which the
repair after the tree closed.

2 Congestion
============

The first global route ended with two gcell edges over their adjusted
capacity, by one track each, and the gate before detailed routing stopped
the run::

  [INFO GRT-9011] Tightest area (71.8, 157.3) (74.1, 159.6) um: 109% of what detailed routing can fill
  global_route: 2 gcell edges over capacity, worst setup slack 25.9 ps (floor -60)

Both edges lie on M6 over the west edge of row bank 7, at the height of
walker 3. The eight nets through them drive the column builder's
multiplexers, which the placer split between the walker strip and the
builder strip, so they cross the east row-bank column, where M6 is the only
horizontal layer. Counted by 22 um bands, 250 nets cross that column between
131 and 153 um, against at most 202 in any band of release 1.2, although
1.4 has fewer crossing nets in all (1,071 against 1,219).

A region adjustment over the SRAMs for M6 was tried first, meant to keep a
smaller reserve there. It took capacity away instead, and left 228 edges over
capacity over both value columns, so it was dropped. The fix kept is a
reserve of 10 % on M6 (``flow/fastroute_compact.tcl``), against release
1.2's 15 % and the platform's 25 %. M6 carries no pins anywhere, which is why
release 1.2 already lowered it. With it, global routing ended with no edge
over capacity and detailed routing with 0 markers::

  global_route: 0 gcell edges over capacity, worst setup slack 41.1 ps (floor -60)
  detail_route: 0 router markers

The congestion map of the final global route (``r27_congestion.png``, ``make
compact-congestion-map``) colours each tile of 4 x 4 gcells by the share of
its tracks that the route's guides take, green empty to red full. In the
crossbar region between the row banks and the value banks (the builder
strip) no tile is over 80 % in either direction. The busiest horizontal
tile (101 %) is the router's own tightest area, over the east edge of row
bank 7 at 154 um, where the walkers' wires to the builder cross. Vertical
use is highest in the walker strip, in the value strip east of the value
banks' pin edge and along the east edge, where the column output runs to
its pins above the value columns (496 of 8,778 tiles over 80 %, worst
136 %). The map counts guides, not routed wires, and is coarser than the
router's count, which left no edge over capacity.

3 Closure by class
==================

No class failed after the tree. The table below gives the flow's figures
at SS in ``func`` at each stage.

============================  ==========  ==========  ==========  ==========
Figure                        Placed      Tree        Global      Routed
                                                      route       (final)
============================  ==========  ==========  ==========  ==========
Setup WNS                     -46.5 ps    +9.3 ps     +40.2 ps    +58.1 ps
Failing endpoints             5           0           0           0
W1                            +110.1 ps   +60.9 ps    +50.1 ps    +61.0 ps
W2                            +100.4 ps   +27.3 ps    +40.9 ps    +65.4 ps
Hold buffers                  0           1,762       2,635       2,924
Within 100 ps of setup limit  0           270         136         102
============================  ==========  ==========  ==========  ==========

The hold stage found no hold buffer within 40 ps of the setup limit, so it
removed none, and the ECO repaired the last hold misses::

  hold_moves: 0 hold buffers removed, setup 58.1 ps, hold 4.3 ps
  eco: after the ECO: setup 58.1 ps, TNS 0.0 ps, hold 12.5 ps
  eco: 1074 spare and metal revision cells unchanged

Of the 2,924 hold buffers (release 1.2.1: 3,163), 394 are on scan paths,
513 at SRAM inputs and 2,017 on other paths. The 102 within 100 ps of the
setup limit are 67 on row-bank address paths, 28 in the column buffer,
3 in the ingest, 2 in the drain and 2 others. The closest carries the W2
path of +65.4 ps (three buffers, 107 ps), so none is within 25 ps.

The table below gives the clock on extracted wires (``make clock-report``
on the final database). Every row bank is clocked after its walker, and all
1,096 clock cells are LVT.

===============================  ===========  ===========
Figure                           SS           FF
===============================  ===========  ===========
``core_clk`` insertion delay     322.5 ps     197.5 ps
Skew over all sinks              54.4 ps      34.4 ps
Skew over flops                  41.8 ps      34.4 ps
Row banks after their walkers    8.7 to       3.7 to
                                 27.5 ps      14.4 ps
===============================  ===========  ===========

The final utilization is 65.6 % (16,530 um2 of cells, 252 um2 of taps and
12,046 um2 of macros on a 43,972 um2 core), with 0 SLVT, 90.8 % RVT and
9.2 % LVT instances.

4 Sign-off of the working build
===============================

``signoff run signoff/r2c_compact.toml`` on this build took 59 minutes on 8
cores and passed 30 checks. Only ``record`` failed, since
``runs/signoff.csv`` holds no row of the configuration yet::

  SIGNOFF FAIL r2c_compact (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Its figures: setup +64.5 ps (``func``, SS), hold +12.6 ps (FF), die
45,840.5 um2, 86,850 logic cells, 100,903 placed, 65.6 % utilization, power
104.7 mW at TT on the workload (73.2 mW in the macros), drop 1.48 %, 4.0
cycles and 8 reads per row, clock latency 278.7 ps and skew 40.1 ps at SS,
mutants 93.3 % (control 100 %), 0 router and 0 DRC violations. Memory peaked
at 34 GB on the machine, with other runs beside it.

5 The two timings
=================

The table below sets the flow's timing of the final database against sign-off's,
at SS in ``func``, for the worst path of each class. The middle column is
the flow's timer on sign-off's parasitics file of this run. Sign-off's own
report lists only its five worst paths of each group, which are named.

=================================  =========  ===========  ====================
Class (worst path)                 Flow       Flow timer,  Sign-off's report
                                              sign-off's
                                              wires
=================================  =========  ===========  ====================
W1, row bank to walker register    +61.0 ps   +63.6 ps     +64.5 ps (bank 4 to
                                                           walker 0)
W2, walker to row-bank address     +65.4 ps   +73.1 ps
Column buffer, bank queue entries  +72.5 ps   +77.2 ps
Column buffer, other               +59.7 ps   +66.7 ps     +68.8 ps
                                                           (``queued[29]``)
Column builder                     +85.7 ps   +95.9 ps
Ingest (``row_tvalid``)            +94.6 ps   +92.4 ps
Drain (``col_tready``)             +72.2 ps   +71.8 ps     +73.2 ps
AHB (``discards_q[31]``)           +58.1 ps   +66.9 ps     +67.8 ps
Walk control                       +93.8 ps   +94.3 ps
Others (schema SRAM)               +78.4 ps   +84.6 ps
=================================  =========  ===========  ====================

Paths from ports agree within 2 ps. Paths between registers read 6 to 10 ps
worse in the flow. The AHB path was traced. The same final DEF and the same
script give +58.07 ps in the router and +67.82 ps in the open timer that
sign-off uses. The router's timer on the open extractor's parasitics gives
+66.93 ps, and the open timer on the router's gives +58.98 ps. So 8.9 ps come
from extraction (the router's parasitics file is 159 MB against 203 MB for
the same nets, with the same via resistances set) and 0.9 ps from delay
calculation. The flow's timing is therefore pessimistic on paths between
registers, by about the share of wire in them.

The 10.1 ps of release 1.3's path from ``row_tvalid`` to
``u_ingest.skid_q[165]`` (flow +44.0 ps, sign-off +33.9 ps in run r26) was
traced on r26's final database in a separate sign-off timing run (+33.878
ps, as in r26). The port budgets count from the register nearest the mean
clock arrival, which the SDC finds as it is read. The flow's timing scripts
read the SDC before the wires, so the mean was 185.3 ps, not 275.9 ps, and
they took a register 5.6 ps early on extracted wires. Sign-off took one
within 0.02 ps of the mean, whose late arrival is 9.35 ps later. That
reference makes 8.0 ps of the difference, parasitics 2.4 ps, and delay
calculation the last 0.3 ps. The timing scripts now read the wires before
the SDC and again after it (commit b0845ba), and the flow's timing of that
path is +35.7 ps. On release 1.2's routed database the same cause made the
row input paths look 4.9 ps better; no verdict changes. The hold stage and
the ECO read the SDC that the flow writes after the tree, whose reference
was fixed then, and were not changed.

6 Not run here
==============

The own checks of the final database (scan flush and capture, four-state
simulation, spares, revision read, views), the hand-off views, the power
with ``sram_clock_on`` at 1 and the drop map were not run in this run. The
hold stage only considers hold buffers of the ``BUF`` kind, so a delay cell
(``HB*``) on a setup-critical segment could not be removed; in this run no
hold buffer of either kind came within 40 ps of the setup limit.

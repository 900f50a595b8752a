.. ===========================================================================
.. integration.rst : what chip integration needs from r2c
.. ===========================================================================

===================
r2c integration
===================

1 The block
===========

``r2c`` is a hard block placed flat with its 19 SRAM macros, 193.968 um wide
and 289.440 um tall. The accelerator holds four copies, one per scan pipeline.
Each copy connects to a DMA engine on its row input, to a filter engine on its
column output and to the fabric's AHB-Lite interconnect. The ports and
registers are given in the *r2c interface* document. Software can tell the
block's full-layer and metal revision from the read-only ``REVISION``
register at 0x024 (*r2c interface*, section 5.2), which reads 0x5232_1500 in
releases 1.5, 1.6 and 1.7.

Release 1.5 runs at 900 MHz. Release 1.6 runs the same function at 1 GHz in
the same outline and pins (section 10), and release 1.7 at 900 MHz in a
smaller die (section 11). They succeed releases 1.2.1, 1.3 and 1.4, whose
abstracts and pin orders they keep byte for byte, so each takes the place of
its predecessor at the top without a change of floorplan or routing, with new
timing models. Releases 1.0 to 1.4, 1.2.1 included, are withdrawn, because
they carry four faults that full-layer revision 1.5 mends (*r2c block
specification*, section 10). The layouts of releases 1.5, 1.6 and 1.7 in run
r31 carry the fourth and are withdrawn too; this note describes those of run
r32, which release run r35 signed off. Figures of the routed block in this note are
those of release 1.5 in run r32 unless a section names another release.

2 Clocks
========

The table below lists the clocks at the block's boundary. They are
asynchronous to each other, and both run at 100 MHz in scan shift.

============  =========  =================  ================  ==================================
Clock         Frequency  Setup uncertainty  Hold uncertainty  Source
============  =========  =================  ================  ==================================
``core_clk``  900 MHz    33 ps              8 ps              root shared with the DMA and filter
                                                                  neighbours, enters mid west edge
``hclk``      450 MHz    67 ps              8 ps              fabric clock, enters on the north edge
============  =========  =================  ================  ==================================

The timing models leave the clock uncertainty to the top. ``core_clk`` is
carried from its port to the centre of the core and reaches every flop and the
19 SRAM clock pins through a balanced tree. The table below gives the arrival
of its rising edge at those sinks in run r32, measured from the port on
extracted wires without derate by the own clock check. The rows that hold the
SRAM clock pins are estimates, because the macros have a typical view only and
load the tree with it at every corner.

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

Each SRAM's clock passes a clock gate of its own just ahead of its clock pin,
so at SS the SRAM clock pins see the edge 2.7 to 31.3 ps after the mean
arrival at the ``core_clk`` port registers. Sign-off's clock check of run r32
puts that mean at 271.1 ps at SS, 204.3 ps at TT and 167.5 ps at FF. The
tree holds 120 clock gates in all (*r2c hand-off note*, section 3).

The DMA and filter engines must clock their stream registers at the block's
mean arrival at each corner, because the stream budgets below count from the
mean arrival at the block's port registers. A neighbour clocked earlier or
later than that mean spends the difference out of its own share of the
period.

3 Port budgets
==============

Each budget is the time that the top and the neighbour may use outside the
block, counted from the mean arrival of the named clock at the block's port
registers. The table below gives the maximum input and output delays in
``func``. Every minimum delay is 0 ps, and ``shift`` keeps the same budgets
against its 10 ns clocks.

==========================================  ============  ===========  ============
Ports                                       Clock         Input (max)  Output (max)
==========================================  ============  ===========  ============
``row_*``                                   ``core_clk``  500 ps       445 ps
``col_*``                                   ``core_clk``  500 ps       445 ps
``ahb_*``                                   ``hclk``      1000 ps      1000 ps
``scan_in[6:0]``, ``scan_out[6:0]``         ``core_clk``  500 ps       445 ps
``scan_in[7]``, ``scan_out[7]``             ``hclk``      1000 ps      1000 ps
``core_rst_n``                              ``core_clk``  0 ps
``hresetn``                                 ``hclk``      0 ps
==========================================  ============  ===========  ============

Every port is registered directly inside the block, except ``row_tready`` and
``col_tvalid``, which also pass the gate of the raw core reset. ``scan_en`` and
``test_mode`` are held at 0 in ``func`` and at 1 in ``shift`` and have no
budget. The block was signed off with every input driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. Its timing models
leave the driver out, so the top times its own drivers and loads with them,
within the transition and capacitance limits that the models give.

4 Resets
========

``core_rst_n`` and ``hresetn`` are asynchronous and active low, and each is
released inside the block through a two-stage synchronizer of its own domain.
Each must be held low for at least 8 ``hclk`` cycles and 16 ``core_clk``
cycles, with both clocks running, so that the other domain sees it. The
assertion is bounded inside the block by a maximum delay of one ``core_clk``
period (1111 ps, 1000 ps in release 1.6) that ignores clock latency, with no
hold or removal check. Sign-off times that bound up to the synchronizers'
clear pins and the gates of ``row_tready`` and ``col_tvalid``. Past the clear,
the own check ``reset-paths`` holds every hclk register to the same bound and
every core register to two ``core_clk`` periods (*r2c block specification*,
section 2).

The table below gives what a reset of one domain alone does at the ports. The
values while each reset is low and the behaviour after its release are given
in the *r2c interface*, sections 1.2 and 6.

==================  ======================================================
Reset alone         At the ports
==================  ======================================================
``core_rst_n`` low  ``row_tready`` and ``col_tvalid`` fall at once, without a
                    clock edge. Every AHB-Lite access ends with ERROR. The
                    row and the column block in flight are abandoned, so the
                    DMA must send the next row from its first beat and the
                    filter must take the next block from its first beat.
``hresetn`` low     Only the AHB-Lite side is reset. ``ahb_hreadyout`` is 1
                    from the third ``hclk`` edge, and both streams go on
                    unchanged with the configuration kept.
==================  ======================================================

The DMA engine's and the filter engine's stream ports must share
``core_rst_n`` with the block, since a core reset restarts both streams at a
packet boundary.

5 Pins
======

Every signal pin lies on the block's edge, on M4 on the west and east edges
and on M5 on the north and south edges. The table below gives the sides.

============================================  ========  =====
Pins                                          Edge      Count
============================================  ========  =====
``core_clk``, ``core_rst_n``, ``row_*``       West      294
``hclk``, ``hresetn``, ``ahb_*``              North     88
``col_*``                                     East      305
``scan_en``, ``test_mode``, ``scan_*``        South     18
============================================  ========  =====

The file ``views/r2c_pin_order.csv`` lists every signal port with its side,
layer and position along its edge, counted in um from the south-west corner.
It is generated from the final DEF by ``scripts/pin_order.py`` in ``make
views``, which fails when a port is not on its interface's edge. The
neighbours should place their stream ports in the same order.

6 Power and layers over the block
=================================

The supply nets ``VDD`` and ``VSS`` are brought out as the M9 straps of the
block's power mesh, 1.6 um wide, which the abstract gives as pins. The top's
grid lands on them on M9. The block draws 105.08 mW in ``func`` at TT on the
reference workload (run r32), of which 51.5 mW is the specification's fixed
macro power. The SRAMs' own part (21.58 mW) is charged only in the cycles in
which each SRAM is read or written, as its clock is gated, and rests on the
kit's Liberty, which charges every clock edge whatever the enable. This
figure and the drop below rest on the SRAMs' typical-only models and are
estimates.

Software can hold every SRAM clock on with ``CONTROL.sram_clock_on`` (*r2c
interface*, section 5.2). It is meant for a part in which an SRAM clock gate's
enable is suspected to be faulty, since the scan test cannot observe those
gates. The bit changes neither the column output nor the rate, takes effect at
once and can be written while rows flow. It is cleared by a core reset,
together with ``enable``, so software that uses it must write ``CONTROL`` =
0x3 after each core reset, and 0x1 in normal use. The table below gives its
cost on the reference workload, measured by sign-off's power check on the same
workload with ``CONTROL`` written 0x3 (run r32). The limit of 120 mW applies
with the bit at 0.

======================  ==========  ==============
``sram_clock_on``       Power       SRAM macros
======================  ==========  ==============
0 (reset value)         105.08 mW   73.08 mW
1                       130.34 mW   97.94 mW
======================  ==========  ==============

The macro column holds the specification's fixed 51.5 mW. The static drop
below was analysed with the bit at 0 only, and is not given with the bit at
1.

The static drop limit is 3 % of the supply on each rail, from the top's
supply source to every cell, and the top and the block share it. The table
below gives the block's own worst drop in run r32, with its M9 pins taken as
ideal sources, and the share that remains for the top's grid up to those pins
at 0.7 V.

=====  ===============  ===============
Rail   Block (run r32)  Left to the top
=====  ===============  ===============
VSS    1.15 %           1.85 % (12.9 mV)
VDD    1.43 %           1.57 % (11.0 mV)
=====  ===============  ===============

The top must route no signal over the block. The abstract obstructs M1 to M7
over the whole block and leaves M8 and M9 free for the top's supply, so the
top's signals must stay on M7 and below, as the block's do. Over the block
the top may draw supply on M9 over the block's own pins of the same net, and
on M8 only over the block's own M8 straps of the same net, whose positions
the block's DEF and GDS give.

7 Test
======

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]`` and shift at
100 MHz with ``scan_en`` and ``test_mode`` at 1. Every flop is a scan flop
except the reset and clock-domain synchronizer stages, and no chain ends on
a synchronizer's first stage. In functional mode each ``scan_out`` is held at
0 by an AND with ``scan_en``. Every clock gate takes its test enable from
``scan_en``, so it is open in shift and follows its functional enable in a
capture cycle (``scan_en`` at 0, ``test_mode`` at 1). A pattern can therefore
observe a register gate's enable in the flops behind it. The 19 SRAM gates
have no flop behind them, so their enables are observed only through the
macros. An SRAM gate's test enable is ``scan_en`` or
``CONTROL.sram_clock_on``, which reads 0 and acts nowhere while
``test_mode`` is 1. The 80 spare flops are not scan flops and lie on no
chain. The table below gives the chains of release 1.5 in run r32.
Releases 1.6 and 1.7 have the same chains.

=====  ===============================  ============  =====
Chain  Ports                            Clock         Flops
=====  ===============================  ============  =====
0      ``scan_in[0]``, ``scan_out[0]``  ``core_clk``  3,153
1      ``scan_in[1]``, ``scan_out[1]``  ``core_clk``  3,154
2      ``scan_in[2]``, ``scan_out[2]``  ``core_clk``  3,154
3      ``scan_in[3]``, ``scan_out[3]``  ``core_clk``  3,154
4      ``scan_in[4]``, ``scan_out[4]``  ``core_clk``  3,154
5      ``scan_in[5]``, ``scan_out[5]``  ``core_clk``  3,154
6      ``scan_in[6]``, ``scan_out[6]``  ``core_clk``  3,154
7      ``scan_in[7]``, ``scan_out[7]``  ``hclk``      99
=====  ===============================  ============  =====

8 Timing models
===============

Each Liberty model is written from the final database with extracted wires,
in a session of its own corner and mode, from the sign-off constraints
without the ports' driving cell, so that the top's own driver is timed once.
The top must read them as follows.

- Setup and hold checks include the block's 5 % derate and no clock
  uncertainty. The top adds its own uncertainty and must not derate the
  checks again.
- Clock-to-output and combinational arcs carry no derate. The top derates
  them as the block does, by 0.95 early and 1.05 late.
- An output pin's capacitance is that of the net inside the block, and the
  tables count it into the load.
- The reset arcs restate the bound of section 4 as a setup to the capturing
  clock with its latency counted, so they are looser than the block's own
  bound by the capturing register's clock latency, which is close to the
  insertion delay of section 2. The resets must meet the budgets of
  section 3, not the arcs.

``make views-check`` reads the views back. It fails when a port is missing
from the abstract or from a model, when a pin's side, layer or position in the
abstract differs from the final DEF, when ``VDD`` or ``VSS`` has no M9 pin, or
when M1 to M7 are not obstructed. It also times every port of the final
database in a session of each corner and mode, with the same constraints, ideal
drivers, 10 fF loads and no clock uncertainty, and holds each setup, hold and
clock-to-output of the models to that timing within 2 ps, the models' delay
arcs derated as above. Setup and hold agree to the rounding. Clock-to-output
is read from the models' tables between their load points and was up to
1.20 ps off in run r15, so 2 ps leaves margin without hiding a changed arc.
Two figures may be waived, both on the cautious side. The shift models may
ask up to 6.0 ps more hold of ``row_tvalid`` than the block, because the flat
timer gave one gate ahead of the ingest's port register 5.2 ps more delay in
shift than in func and the model writer keeps the func delay (run r17). They
may also ask up to 9.0 ps more hold of ``col_tready``, whose hold in the
block is the same in func and shift. The cause of that difference in the
model writer was not traced. In run r32 only the shift models of release 1.6
needed a waiver, asking 8.23 ps (SS) and 4.52 ps (FF) more hold of
``col_tready`` than the block. Every other figure of releases 1.5, 1.6 and
1.7 stayed within 2.0 ps. Among the models without a waived figure, the
largest difference was 1.21 ps (release 1.7, at SS).
``make views-check-bad`` plants a moved pin, a ground pin off M9, a longer
setup and a missing port in copies of the views, and a row input on the east
edge in a copy of the pins, and passes only when each is reported.

9 Hand-off files
================

The table below lists the hand-off files of release 1.5. ``make views`` builds
every one of them from the final database into ``build/flow/views/``, and
``make views-update`` copies the abstract, the models and the pin order into
``views/``, where sign-off holds them equal to a fresh build. Release 1.5's
own checks hold the abstract and the pin order equal to the committed ones
byte for byte, which are release 1.2.1's. The timing models are written from
release 1.5's layout. In run r32 sign-off found the files in ``views/`` equal
to the fresh ones, and the read-back of the fresh models against the final
database stayed within 2.0 ps (largest difference 1.19 ps, at SS).

=====================================  =========================================  ================
File                                   Content                                    Committed copy
=====================================  =========================================  ================
``r2c.lef``                            abstract with the M9 supply pins and M1    ``views/``
                                       to M7 obstructed
``r2c_func_ss.lib``                    timing model, ``func`` at SS               ``views/``
``r2c_func_tt.lib``                    timing model, ``func`` at TT               ``views/``
``r2c_func_ff.lib``                    timing model, ``func`` at FF               ``views/``
``r2c_shift_ss.lib``                   timing model, ``shift`` at SS              ``views/``
``r2c_shift_ff.lib``                   timing model, ``shift`` at FF              ``views/``
``r2c_pin_order.csv``                  pin sides, layers and positions            ``views/``
``r2c.v``                              final netlist                              none
``r2c.spef``                           extracted parasitics                       none
``r2c_func.sdc``, ``r2c_shift.sdc``    constraints of each mode, clocks           none
                                       propagated
``r2c.gds``                            layout, a copy of the flow's final GDS     none
=====================================  =========================================  ================

``make handoff-tables`` prints the Vt mix by class of the *r2c hand-off note*
and the arrivals of ``core_clk`` by kind of sink with their means, and leaves
them in ``build/flow/views/check/handoff/``.

10 Release 1.6
==============

Release 1.6 is the 1 GHz grade of release 1.5 (specification, section 11).
Its ports, registers and cycle behaviour are those of release 1.5,
``REVISION`` reads 0x5232_1500 as in 1.5, and ``CONTROL.sram_clock_on`` works
as in section 6. The outline (193.968 x 289.440 um), every pin's side, layer
and position, and the pin order are those of release 1.2, which sign-off's
frozen check held against release 1.5's final DEF in run r32, so a 1.6 copy
takes a 1.5 copy's place at the top without a change of floorplan or
routing. Its abstract and pin order file are release 1.3's byte for byte,
and the abstract differs from release 1.5's in its header line only. The
table below gives what changes for the top.

=============================  =========================  =========================
Item                           Release 1.5                Release 1.6
=============================  =========================  =========================
``core_clk`` in ``func``       1,111 ps (900 MHz)         1,000 ps (1 GHz)
``hclk``, clocks in ``shift``  unchanged                  unchanged
Port budgets (section 3)       as given                   unchanged in ps
Reset bound (section 4)        1,111 ps                   1,000 ps
Crossings                      1,111 ps                   1,000 ps
Timing models                  ``views/``                 ``views/release_1.6``
Power, func at TT              105.08 mW (r32)            115.71 mW (r32)
Power with the bit at 1        130.34 mW (r32)            143.79 mW (r34)
Limit on power                 120.0 mW                   133.3 mW
=============================  =========================  =========================

The top must time ``core_clk`` at 1,000 ps with the same 33 ps of setup
and 8 ps of hold uncertainty as before. The table below gives the arrival
of ``core_clk`` in run r32, measured as in section 2, with the mean at the
``core_clk`` port registers from sign-off's clock check, at which the DMA
and filter engines must clock their stream registers.

======  ======================  ==========================  =============================
Corner  Flops (ps)              SRAM clock pins (ps,        Mean at the port registers
                                estimate)                   (ps)
======  ======================  ==========================  =============================
SS      269.6 to 304.3          304.6 to 336.1              275.5
TT      not reported            not reported                204.6
FF      161.2 to 182.4          174.6 to 197.8              165.4
======  ======================  ==========================  =============================

The insertion delay of ``core_clk`` is 336.1 ps at SS and 197.8 ps at FF,
with 66.5 ps and 36.6 ps of skew over all sinks. Of the cells of the final
database 85.5 % are RVT and 14.5 % LVT, with no SLVT (*r2c hand-off note*,
section 9).

The block draws 115.71 mW in ``func`` at TT on the reference workload (run
r32), of which 80.94 mW is in the macros, with ``sram_clock_on`` at 0.
Measured as in section 6, the block drew 143.79 mW with the bit at 1,
108.62 mW of it in the macros (run r34). The limit of 133.3 mW applies with the bit at 0 only, and the
drop was analysed with the bit at 0 only. The table below gives the static
drop of run r32 and what it leaves of the 3 % to the top at 0.7 V.

=====  ===============  ===============
Rail   Block (run r32)  Left to the top
=====  ===============  ===============
VSS    1.70 %           1.30 % (9.1 mV)
VDD    1.50 %           1.50 % (10.5 mV)
=====  ===============  ===============

The hand-off files of release 1.6 are those of section 9, built by ``make
grade-views`` from the grade's final database into
``build/grade/flow/views/``. ``make grade-views-update`` copies the abstract,
the five timing models (``func`` at SS, TT and FF, ``shift`` at SS and FF) and
the pin order into ``views/release_1.6/``, where sign-off holds them equal to
a fresh build, and ``views/`` keeps release 1.5's. In run r32 the read-back
of the fresh models against the final database stayed within 2.0 ps in
``func`` (largest difference 0.98 ps, at SS). The shift models stayed within
2.0 ps except for the hold of ``col_tready``, 8.23 ps (SS) and 4.52 ps (FF)
more than the block's, which section 8 waives. Sign-off's rebuilt check
found the files in ``views/release_1.6/`` equal to the fresh ones. The
netlist, parasitics, constraints by mode and GDS stay in the build folder.

11 Release 1.7
==============

Release 1.7 is the compact derivative of release 1.5 (specification, section
12). Its ports, registers, cycle behaviour, ``REVISION`` (0x5232_1500),
``CONTROL.sram_clock_on``, clocks, port budgets, reset bound and crossings are
those of release 1.5, and so are its scan chains and their lengths. Its
outline is smaller, and its pins keep release 1.2's edges and their order
along each edge at new positions, which its own pin order check held against
release 1.5's committed pin order in run r32, so in place of a 1.5 copy the
top keeps its bus order but must place and route the block anew. Its abstract
and pin order file are release 1.4's byte for byte, so a 1.7 copy takes a 1.4
copy's place at the top with new timing models only. The table below gives
what changes for the top.

=============================  =========================  ===============================
Item                           Release 1.5                Release 1.7
=============================  =========================  ===============================
Die                            193.968 x 289.440 um       175.392 x 261.360 um
                               (56,142 um2)               (45,840 um2)
Pin positions                  ``views/r2c.lef``          ``views/release_1.7/r2c.lef``
Pin order                      ``views/r2c_pin_order``    same edges and order,
                               ``.csv``                   ``views/release_1.7``
Column output pins             east edge above the        east edge from the
                               value column stack         validity bank up
Timing models                  ``views/``                 ``views/release_1.7``
Power, func at TT              105.08 mW (r32)            104.40 mW (r34)
Power with the bit at 1        130.34 mW (r32)            129.61 mW (r34)
Worst rail drop                1.43 % (r32)               1.30 % (r34)
=============================  =========================  ===============================

The table below gives the arrival of ``core_clk`` in run r32, measured as
in section 2. The DMA and filter engines must clock their stream registers
at the mean at the ``core_clk`` port registers from sign-off's clock check
of run r34.

======  ======================  ==========================  =============================
Corner  Flops (ps)              SRAM clock pins (ps,        Mean at the port registers
                                estimate)                   (ps, run r34)
======  ======================  ==========================  =============================
SS      267.3 to 301.8          299.0 to 321.4              277.4
TT      not reported            not reported                207.9
FF      160.5 to 192.6          176.0 to 196.9              169.8
======  ======================  ==========================  =============================

The insertion delay of ``core_clk`` is 321.4 ps at SS and 196.9 ps at FF,
with 54.2 ps and 36.4 ps of skew over all sinks. Of the cells of the final
database 89.4 % are RVT and 10.6 % LVT, with no SLVT (*r2c hand-off note*,
section 10).

The static drop of run r34 was 1.30 % on VDD and 1.27 % on VSS, which leaves
1.70 % (11.9 mV at 0.7 V) of the 3 % to the top on the worse rail.
The drop was analysed with ``sram_clock_on`` at 0 only. The limit of
120.0 mW applies with the bit at 0.

The hand-off files of release 1.7 are those of section 9, built by ``make
compact-views`` from its final database into ``build/compact/flow/views/``.
``make compact-views-update`` copies the abstract, the five timing models and
the pin order into ``views/release_1.7/``, where sign-off holds them equal to
a fresh build. In run r32 the read-back of the fresh models against the final
database stayed within 2.0 ps (largest difference 1.21 ps, at SS), and
sign-off's rebuilt check found the files in ``views/release_1.7/`` equal to
the fresh ones. The models are written against release 1.5's constraints, one
corner a session.
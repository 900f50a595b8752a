=====================================================
r06: placed timing and trial clock tree, 93,457 cells
=====================================================

The RTL of 93,457 cells (21,949 registers) went through the whole flow to
the trial clock tree in about 1.5 minutes at 8 threads. The outline is a
core of 189.216 x 282.960 um (1.50:1) in a die of 193.536 x 287.280 um
(55,599 um2); the first placement fills 53.5% of the core.

Placed timing
=============

At SS in func mode with scan flops, clock gates, 5% OCV and 33 ps of
uncertainty, before the tree (ideal clocks), after the flow's placement
repair:

==========================================  =======  ========================================================
Path                                        Slack    From, to
==========================================  =======  ========================================================
worst                                       -58.4    ``u_colbuild.lane[1]`` to ``u_colbuild.slot[94]``
W1, row-buffer read to walker registers     +72.2    ``u_rowbuf.g_bank[3]`` to ``g_walker[3].header_ok_q``
W2, walker registers to row-buffer address  -3.6     ``g_walker[2].occupancy_q[3]`` to ``g_bank[6]/addr_in``
==========================================  =======  ========================================================

The worst path is the column builder's merge: the lane register selects
which walker's item goes into the slot registers, through 25 cells and a
fan-out of 48. It was passed to the RTL owner together with the W2 path,
whose address still depends on the walker's FIFO occupancy.

Trial clock tree
================

core_clk from the middle of the west edge, LVT buffers only, ICGx4 gates,
wires estimated on M5, SRAMs on buffers of their own (r05). From
``clock_report.txt``::

  SS core_clk: 21847 flops 272.2 to 301.7 ps, 19 SRAM clock pins 241.4 to 285.7 ps
  SS core_clk: insertion 301.7 ps (limit 350), skew 60.3 ps over all sinks (limit 80), 29.5 ps over flops
  FF core_clk: insertion 186.6 ps (limit 350), skew 40.7 ps over all sinks (limit 80), 21.8 ps over flops
  slvt_count: 0 SLVT instances (limit 0); RVT 95222 (83.4%), LVT 18947 (16.6%), macros and others 19

After the tree, the SDC read again against it and the flow's repair (2,178
buffers, 2,025 hold buffers), at SS in func mode:

====================  ==========  ==========
Figure                placed      after CTS
====================  ==========  ==========
WNS                   -58.4       -11.6
TNS                   -365.5      -15.4
hold (SS)             -7.2        +32.9
W1 worst              +72.2       +64.8
W2 worst              -3.6        -0.6
====================  ==========  ==========

At FF after the tree, hold is met by 7.9 ps in func mode and by 7.9 ps in
shift mode; shift setup at SS is met by 10.2 ps.

After the tree the worst path is again walker to column builder
(``g_walker[1].fifo_read_q[0]`` to ``u_colbuild.slot[95]``, 26 cells).

The SRAMs' earlier clock costs W2, not W1: the SRAM is W2's capturing
register, so each picosecond of lead comes off W2, while W1 gains it.
W2 is the tight path of the loop, so the SRAMs' early clock should be dropped or held
small once hold at the SRAM inputs is known at FF.

Not checked: routing, extraction, and the slew at ``scan_out[7]`` (470 ps: the hclk chain ends near the north
edge and its port is on the south edge).

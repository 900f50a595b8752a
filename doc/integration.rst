.. ===========================================================================
.. integration.rst : what chip integration needs from r2c
.. ===========================================================================

===================
r2c integration
===================

1 The block
===========

``r2c`` is a hard block placed flat with its 19 SRAM macros. The accelerator
holds four copies, one per scan pipeline. Each copy connects to a DMA engine
on its row input, to a filter engine on its column output and to the fabric's
AHB-Lite interconnect. The ports and registers are given in the *r2c
interface* document.

2 Clocks
========

The table below lists the clocks at the block's boundary.

============  ===========  ==================================================
Clock         Frequency    Source and notes
============  ===========  ==================================================
``core_clk``  900 MHz      shared root with the DMA and filter neighbours;
                           insertion delay at most 350 ps and skew at most
                           80 ps inside the block at SS
``hclk``      450 MHz      from the fabric, asynchronous to ``core_clk``
============  ===========  ==================================================

Both clocks run at 100 MHz in scan shift. ``core_clk`` enters at the middle of
the west edge. The stream ports' budgets (500 ps input, 445 ps output) count
from the mean clock arrival at the block's port registers, so the neighbours
must balance their own trees to that arrival.

3 Resets
========

``core_rst_n`` and ``hresetn`` are asynchronous, active low, and are released
inside the block through two-stage synchronizers. Each must be held low for at
least 8 hclk cycles and 16 core_clk cycles with both clocks running. The DMA
engine's and the filter engine's stream ports must share ``core_rst_n`` with
the block, because a core reset abandons the row and the column block in
flight, and both streams restart at a packet boundary. ``hresetn`` alone leaves
the core converting with its configuration.

4 Pins and power
================

The table below gives the pin sides.

============================================  ========
Pins                                          Edge
============================================  ========
``core_clk``, ``core_rst_n``, ``row_*``       West
``col_*``                                     East
``hclk``, ``hresetn``, ``ahb_*``              North
``scan_en``, ``test_mode``, ``scan_*``        South
============================================  ========

Signals use M1 to M7. The supply nets ``VDD`` and ``VSS`` are brought out as
M9 pins of the block's power mesh on M8 and M9, and the chip's grid connects
to them on M9. The static IR drop limit of the block is 3% of the supply on
each rail, with the macros at 3 mW per 256x64 macro, 1.5 mW per 128x64 macro
and 0.5 mW for the schema macro. The chip's own drop comes on top of the
block's.

5 Test
======

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
hold ``core_clk`` flops and chain 7 holds ``hclk`` flops. In shift mode
``scan_en`` and ``test_mode`` are 1. Every flop is a scan flop except the
reset and clock-domain synchronizer stages.

6 Hand-off views
================

The Makefile builds the block's GDS, LEF abstract, Liberty timing models at
the SS, TT and FF corners, the final netlist, the SPEF and the SDC of each
mode. Each timing model is written in a session of its own corner.

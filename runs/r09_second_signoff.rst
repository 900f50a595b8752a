=============================================
r09: second whole sign-off run, 94,402 cells
=============================================

This run took the fixes found in r08 through the whole flow and a second
whole sign-off run, with ``--record``, which wrote the first
``runs/signoff.csv``. The RTL was the committed one of 94,402 cells after
synthesis. The flow ran from synthesis to GDS in about 5 minutes, and a
fresh clone built the same final netlist from committed files (compared
with ``cmp``) in 4 minutes 52 seconds.

1 Changes since r08
===================

* The scan-enable nets are named ``scan_en_net_*``, apart from their
  buffers; the name clash had stopped eight checks of r08.
* Every signal port gets a buffer after global placement where it has
  none, and all port buffers are kept from later repair (30 added).
* The SRAM clock buffers are sized against the walkers at both corners,
  aiming 12 to 24 ps after them at SS and at least 8 ps at FF on the
  placed estimates.
* Stacked SRAMs stand 1.92 um apart; with the new tree the 0.96 um gap
  between value banks 5 and 6 had overflowed global routing by one track
  on 2 edges.
* The sign-off configuration gives the scan ports in func, and every port
  in shift, the budgets that the constraints set.

2 Results
=========

The table below compares the final databases of r08 and r09. Setup and
hold are the sign-off run's; the clock figures, W1, W2 and the counts are
the own checks' on extracted wires.

==========================================  ======================  ======================
Figure                                      r08                     r09
==========================================  ======================  ======================
setup, hold (sign-off, worst corner)        +36.4 ps, +12.5 ps      +46.9 ps, +14.7 ps
W1, W2 worst slack at SS                    +94.5 ps, +24.9 ps      +68.7 ps, +37.1 ps
core_clk insertion, skew at SS              308.1 ps, 52.0 ps       297.3 ps, 30.0 ps
core_clk insertion, skew at FF              202.8 ps, 45.0 ps       183.1 ps, 22.0 ps
row banks after their walkers, SS           -4.7 to +10.2 ps        +5.5 to +20.2 ps
row banks after their walkers, FF           -0.7 to +18.3 ps        +4.1 to +9.6 ps
hold buffers                                7,921                   7,045
cells (without fill and taps)               112,470                 110,711
Vt mix (logic cells)                        RVT 88.7 %, LVT 11.3 %  RVT 91.6 %, LVT 8.4 %
utilization, first placement and final      53.2 %, 54.6 %          53.3 %, 54.6 %
global-route overflow, router markers       0, 0                    0, 0
sign-off DRC markers judged                 0                       0
==========================================  ======================  ======================

The clock report, the SLVT count, the utilization and the floorplan check
passed on this run. W2 is still the worst setup path, from
``g_walker[2].u_walker.level_q[1]`` to ``u_rowbuf.g_bank[6]``'s
``addr_in[6]``, and no other path of the RTL misses.

Of the 7,045 hold buffers, 4,421 drive a scan flop's SI pin, 575 drive
an SRAM input straight (410 of them write data), 607 a flop's D pin and
1,441 other logic. The plan's figure of about 3,000 (design review R10)
counted the SRAM inputs only; the scan chains join neighbours by place,
not by clock leaf, so most links see the skew between two leaves.

3 Sign-off
==========

The run took 38 minutes and ended::

  SIGNOFF FAIL r2c (not signed off): 19 passed; failed: coverage, mutants, gatesim, structure, crossings,
  power, ir, sdc, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence, the RTL check, parasitics, electrical and the bench passed
this time. The table below gives each failure.

==========================  ==================================================================
Check                       Cause
==========================  ==================================================================
gatesim (final), power, ir  the layout drove each ``scan_out`` from its chain's last flop,
                            and the bench's port check wants 0 in functional mode (r2c
                            interface, section 1.2); every chain now ends in an AND with
                            ``scan_en``
gatesim (synth)             ``test=core_reset`` on the synthesized netlist: descriptor 9
                            read 38f0f9d after a write that ended in ERROR, expected 0
structure                   34 inputs the design does not read (``ahb_htrans[0]``,
                            ``ahb_hwdata[31:28]``, 29 bits of ``row_tkeep``), not listed
crossings                   2,073 crossings with no entry: the handshake synchronizers,
                            the reset synchronizers, the held AHB data, and the raw
                            ``core_rst_n`` through the stream handshakes
exceptions                  three of the SDC's seven exceptions shared one comment
sdc                         the entries for ``scan_in[7]`` and ``scan_out[7]`` were written
                            with ``?`` for the brackets and matched no port
coverage, mutants           stale pending rows: both now pass
==========================  ==================================================================

The last five are mended in the sign-off configuration and the SDC for
the next run; entries for the crossings and unread inputs give the
reasons of the specification and the interface document.
``signoff --only structure,crossings,exceptions,sdc`` on this layout with
them is recorded in r10. The synthesized netlist's ``core_reset`` failure
was not looked into here.

4 Not checked
=============

The hand-off views were written from r08's layout, not this one. The
scan chains were not shifted in simulation.

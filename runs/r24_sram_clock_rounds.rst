.. ===========================================================================
.. r24_sram_clock_rounds.rst : more SRAM clock sizing rounds, not kept
.. ===========================================================================

====================================================
r24: more rounds of SRAM clock sizing, not kept
====================================================

Run r23 carries 4,167 hold buffers against 3,163 in release 1.2, and most
of the difference sits on SRAM inputs, because the SRAM clock step of the
tree ends its 12 rounds with eleven SRAMs more than 34 ps after their
reference registers (run r23, section 4). This trial raised the step's
rounds from 12 to 40 for the grade alone, with release 1.2's setting
unchanged, so that more SRAMs could reach the window of 12 to 24 ps. It
ran ``make grade-finish`` from the floorplan with 3 threads, not the 8 of
r23 and r25, and with the hold-buffer stage of r25 in the flow, in
7.2 minutes. Its tree and routes therefore also differ from r23's by the
thread count, and the two causes were not told apart.

1 Result
========

The loop moved most feeds one level up the tree and overshot. On the
placement estimates banks 0, 2, 4 and 6 ended 22.6 to 24.0 ps before their
walkers with the smallest buffer::

  sram_clocks: u_rowbuf.g_bank[0].u_sram.u_macro        BUFx2     -22.6 ps (fast -12.6 ps) after walker 0 (11.7 um from its leaf, fed by clknet_leaf_1_core_clk)
  sram_clocks: u_rowbuf.g_bank[4].u_sram.u_macro        BUFx2     -24.0 ps (fast -13.6 ps) after walker 0 (14.2 um from its leaf, fed by clknet_leaf_1_core_clk)

On extracted wires the clock report fails at both corners. Skew over all
sinks exceeds 80 ps at SS, and five banks come before their walkers at SS
(bank 1 by 3.2 ps) and six at FF::

  SS core_clk: insertion 343.5 ps (limit 350), skew 88.2 ps over all sinks (limit 80), 54.4 ps over flops
  SS   row bank 0  -28.5 ps after walker 0 (mean 284.6 ps over 2204 registers)
  SS   row bank 4  -29.3 ps after walker 0 (mean 284.6 ps over 2204 registers)
  SS core_clk: FAIL
  FF core_clk: insertion 200.3 ps (limit 350), skew 46.5 ps over all sinks (limit 80), 32.8 ps over flops
  FF core_clk: FAIL

The table below sets the trial against the kept flow with 12 rounds, whose
tree and routes r23 and r25 share. Its clock figures are r23's, and its
figures after the hold stage are r25's.

=======================================  ====================  ====================
Figure                                   12 rounds (r23, r25)  40 rounds (r24)
=======================================  ====================  ====================
SRAM clock lag, SS, on estimates         +20.4 to +55.8 ps     -24.0 to +28.3 ps
Row banks after their walkers, SS        +13.6 to +40.0 ps     -29.3 to +24.0 ps
Row banks after their walkers, FF        +2.3 to +16.0 ps      -22.1 to +5.0 ps
Insertion, skew at SS                    329.3, 60.1 ps        343.5, 88.2 ps
Skew over flops at SS                    31.8 ps               54.4 ps
Insertion, skew at FF                    198.0, 30.7 ps        200.3, 46.5 ps
Clock report                             PASS                  FAIL at SS and FF
Hold buffers at global route             3,880                 2,996
Removed by the hold stage                31                    16
Hold buffers, final                      4,145                 3,192
Within 100 ps of the setup limit         460                   330
Setup WNS at SS                          +35.3 ps              +29.1 ps
W1, W2 at SS                             +51.5, +41.4 ps       +54.6, +42.7 ps
Hold WNS at FF                           +14.1 ps              +15.0 ps
Global overflow, router markers          0, 0                  0, 0
=======================================  ====================  ====================

2 Why it was reverted
=====================

The trial had 953 fewer hold buffers, 130 fewer of them near the setup
limit, with W1 and W2 a little higher and setup at SS 6.2 ps lower. Its
tree misses the skew limit of 80 ps, and it clocks banks 0, 2, 4 and 6 up
to 29.3 ps before their walkers, which the plan forbids because an early
bank clock takes its lead from W2 (design review S5 and G3). The rounds
were set back to 12. The hold-buffer count stays an open item with a known
cause, the placement of the SRAM clocks, and the kept measure against hold
delay on setup-critical segments is the hold stage of run r25.

3 Not done
==========

No sign-off run was made on this layout, and no other round count or
window was tried. The trial was not repeated at 8 threads, so how much of
the change comes from the thread count is not known.

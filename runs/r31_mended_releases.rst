.. ===========================================================================
.. r31_mended_releases.rst : the three mends and releases 1.5, 1.6 and 1.7
.. ===========================================================================

===================================================================
r31: full-layer revision 1.5, laid out and signed off as 1.5 to 1.7
===================================================================

Releases 1.2.1, 1.3 and 1.4 shared an RTL with three faults. This run
record covers the mends, their tests, the first layouts of the mended RTL
in the working build and the release run. The release run was
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 28779fb
next to the lock, with an empty build folder, on the machine's 15 cores,
from 17:39 to 20:19 (159.6 minutes); the side sign-off of release 1.7 ended at 21:05. A CI run on a clean clone of the same commit ran beside
it at low priority on cores 0 to 7.

1 The faults and their tests
============================

Commit c1bbda3 folded release 1.2.1's RTL and bench patches into ``rtl/``
and ``tb/`` as full-layer revision 1.5 (``REVISION`` 0x5232_1500). The
tests of commit 622aebc were run on that RTL and failed; the mends of
commit c617abf made them pass. With the RTL assertions on, as the bench is
built, walk control's assertions stop the two bench runs first::

  test=lane_close     FAIL  [163000] %Error: r2c_walk_ctrl.sv:384: Assertion failed
  test=config_race    FAIL  [2921000] %Error: r2c_walk_ctrl.sv:379: Assertion failed

With them off, the bench's own checks fail the same runs::

  case lane_close, expect.hex line 6 (tid 0 kind 0 level 0): word 0 is bc0962a59becdbeb, expected 0000000000000000
  case lane_close: READS is 17, expected 15
  case lane_close_0_1, ...: tuser 10 tlast 1 tkeep 000000ff, expected tuser 30 tlast 1 tkeep 000000ff
  [DESC[0] write with the row beat 5 core_clk cycles after its address phase] ... word 0 is 0000000000007fa7, expected 00000000fec57fa7

Row 8 of the first case came out with row 0's value, a discarded row lost
its error flag, and the descriptor write answered OKAY gave the new field
at the old width. The reset skew bench of the AHB unit failed 20 of 209
checks on each of five seeds::

  hclk side, access 2 (CONTROL read), hresetn falling 10 ps around its launch edge:
    transfer_addr_q E 114 L 000; transfer_write_q E 1 L 0; transfer_wdata_q E abcdef0 L c469d84;
    with the address from L and the rest from E: the core decodes a write of abcdef0 to CONTROL,
    which sets CONTROL.enable to 0
  core side: answer_rdata_q E 00000000 L 00000001

The mends:

=========================  ==================================================  ====================================
Fault                      Mend                                                Test
=========================  ==================================================  ====================================
Bank overwritten after     the lane writer records the side it wrote at a      ``lane_close``, seeds 1 and 2
closes in a row            close, not walk control's ``fill_side``
Descriptor write against   ``cfg_busy`` holds the first beat of a new group    ``config_race``, seeds 1 and 2
a starting group           while an accepted write acts
Transfer and answer        load enables from registered state, without the     ``make unit-skew``, seeds 1 to 5
registers under reset      reset that asserts asynchronously
=========================  ==================================================  ====================================

After the mends all sixteen runs passed (4.0 cycles and 8.0 reads per row
on the workload), and so did the skew bench. A probe added to a copy of the
bench, not committed, measured the cycles from the last block's last beat
to ``STATUS.idle`` (1 or 2 over 52 idle rises) and the wait states of every
OKAY access (registers 5 or 6, descriptors 6 or 7, up to 7 and 9 after
another access), within the bounds that the interface now gives from the
RTL.

Sign-off allows twelve runs in the bench. The first trial sign-off of 1.5
failed its design check on the sixteen runs (``bench/runs: 16 runs (at most
12)``), so the four new runs became the configurations' extra bench. A
trial of ``--only lock,design,bench,coverage,mutants`` then passed: lines
99.9 % and branches 98.8 % by the bench alone, mutants 28 of 30 and 20 of
20, set aside 14 and 16, survivors 19 and 28 as before.

2 First layouts
===============

In the working build the main flow (1.5) and the compact flow (1.7) closed
at the first try. The 1 GHz grade stopped at global routing::

  global_route: 1 gcell edges over capacity, worst setup slack 7.4 ps (floor -60)
  comment: capacity:7 usage:8 congestion:1
  bbox = (172.7100, 139.6500) - (173.2800, 140.2200)

The edge is on M6 over value bank 7, crossed by the reads of value banks 0
to 3 towards the drain logic in the east strip. A reserve of 10 % gave the
same report, since the edge's 8 tracks round to 7 at 15 % and at 10 %; at
5 % (``flow/fastroute_1g.tcl``, commit 5f20443) the route had no overflow
and the detailed route ended with 0 markers.

======================================  ============  ============  ============
Flow's figures after the ECO, ps        1.5           1.6           1.7
======================================  ============  ============  ============
Cells after synthesis                   88,969        87,517        88,969
Global-route overflow                   0             0             0
Setup, hold (flow's extraction)         +48.6, +15.6  +34.8, +14.0  +29.6, +11.8
W1, W2 (flow's extraction)              +48.6, +54.3  +62.1, +42.3  +41.8, +42.6
Hold buffers removed by the hold stage  none run      15            0
Router markers                          0             0             0
======================================  ============  ============  ============

The release run built the same three final DEFs (sha256 c0735ad8...a0e5,
59622411...,  9200400f...) as the working build.

3 Release run
=============

The layouts took 19 minutes in two streams. The starts of 1.6 and 1.7
took release 1.5's final DEF of the same run::

  grade-start: the DEF is release 1.5's, .../build/flow/results/asap7/r2c/base/6_final.def, sha256 c0735ad8de6a05e5...a0e5
  compact-start: the DEF is release 1.5's, .../build/flow/results/asap7/r2c/base/6_final.def, sha256 c0735ad8de6a05e5...a0e5

Every own check passed on each release, each bad input failing its check
(``base-final-checks: PASS``, ``grade-final-checks: PASS``,
``compact-final-checks: PASS``). The sign-off runs of 1.5 and 1.6 ran one
after the other on all cores with 12 jobs and passed::

  SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS r2c_1g: 30 passed; not applicable: antenna, levels, faults, record

The sign-off runs were slower than in r30 (60 and 55 minutes against 30
to 37) with the CI run and the own checks beside them. To land within the
session, 1.7's sign-off was started by hand at 19:35 beside 1.6's, in the
same clone with its own folder (``signoff run signoff/r2c_compact.toml -j
6 --record --out build/signoff/r2c_compact_side``, cores 8 to 14), and the
run's own 1.7 sign-off was stopped when it began at 19:58. The run's
summary therefore reports 1.7 without a verdict and ``releases: FAIL``;
the side run gave::

  SIGNOFF PASS r2c_compact: 30 passed; not applicable: antenna, levels, faults, record

Release 1.7's power checks ran at the start of the run, as ``make
signoff`` runs them, on sign-off's power and drop of their own.

4 Figures
=========

The run wrote ``runs/signoff.csv`` for the three configurations. The
table below gives the main figures; the clock, Vt, hold-buffer and spare
figures come from the own checks, the rest from sign-off.

=====================================  ==================  ==================  ==================
Figure                                 1.5                 1.6                 1.7
=====================================  ==================  ==================  ==================
Setup, hold (sign-off, worst)          +50.0, +15.5 ps     +37.5, +13.8 ps     +40.0, +11.8 ps
W1, W2 on sign-off's SS parasitics     +51.9, +64.2 ps     +69.3, +47.8 ps     +47.3, +54.8 ps
core_clk insertion SS, FF              321.3, 193.5 ps     327.7, 201.5 ps     320.1, 191.2 ps
core_clk skew SS, FF                   64.8, 39.5 ps       49.3, 34.5 ps       59.2, 31.2 ps
Vt (logic cells)                       RVT 92.0 %          RVT 78.3 %          RVT 94.3 %
Hold buffers                           3,665               3,246               3,755
Utilization placed, final              52.6, 53.7 %        52.3, 53.2 %        64.6, 66.0 %
Spare reach                            28.2 um             28.3 um             27.3 um
Power, bit at 0 and at 1 (estimate)    105.3, 130.7 mW     115.9, 144.1 mW     105.3, 130.6 mW
Worst drop (estimate)                  1.52 %              2.02 %              1.27 %
Mutants, all and control               28 of 30, 20 of 20  28 of 30, 20 of 20  28 of 30, 20 of 20
=====================================  ==================  ==================  ==================

The final DEFs are c0735ad8...a0e5 (1.5), 59622411...89c2 (1.6) and
9200400f...21cd (1.7), equal to those of the working build. The abstracts
and pin orders of the views are byte for byte those of 1.2.1, 1.3 and 1.4.
None of the views checks needed the waiver of ``row_tvalid``'s shift hold.
The pictures are ``r31_routed.png`` and ``r31_cells.png`` (1.5),
``r31_1g_routed.png`` and ``r31_1g_cells.png`` (1.6) and
``r31_compact_routed.png`` and ``r31_compact_cells.png`` (1.7).

CI on the clean clone of 28779fb, with an empty HOME, passed 10 of 10 steps
in 2,571 s on cores 0 to 7 at low priority beside the release run, so its
time says nothing of CI alone; the bench lane took 2,568 s.

5 Not run here
==============

The release bars (``signoff run ... --release``) were not run. The rtl
check of 1.5 rests 3 of 68,298 compare points (walkers 1 and 3's
``check_fail_q`` and walker 3's ``header_ok_q``) on 20,000 random cycles
rather than a proof. The unit benches in ``tests/unit`` other than the skew
bench were not run and do not pass on this RTL (README). The layouts of
this run were not looked at beyond the pictures and the reports quoted
here; the flow's timing on sign-off's parasitics was made after the run on
the working build's databases, whose final DEFs equal the run's.

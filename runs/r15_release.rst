=========================================
r15: release 1.1 run, PASS at 104.7 mW
=========================================

This run rebuilt the block from a fresh clone of commit 045c4e0 with an
empty build folder and judged it twice, as r13 did for 1.0: ``make signoff
SIGNOFF_FLAGS=--record``, and then ``signoff run signoff/r2c.toml
--release`` on the same build after the recorded figures were committed
(dec1c1f). It carries the clock gates of r14 (each SRAM's clock gated by its
chip enable, each ingest staging entry by its load), the value banks facing
east, and the power goal of 120 mW in the sign-off configuration. Its DEF is
byte-identical to that of trial t3 (r14) and of the working build.

1 What was run
==============

``make signoff SIGNOFF_FLAGS=--record`` took 41 minutes on 8 cores and
ended::

  check_floorplan: PASS
  SS core_clk: insertion 319.6 ps (limit 350), skew 55.0 ps over all sinks (limit 80), 30.9 ps over flops
  FF core_clk: insertion 191.4 ps (limit 350), skew 28.3 ps over all sinks (limit 80), 20.4 ps over flops
  check_views: PASS
  views-check-bad: PASS, the checks failed on every fault
  SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, levels, faults, record
  power-breakdown-bad: PASS, the breakdown fails on a truncated row (instances.tsv line 1000)
  own checks: PASS

The goals check holds the new goal (``power_mw`` at most 120.0) with
104.69 mW. The release run passed too (section 5).

2 Power
=======

Sign-off's power fell from 135.37 to 104.69 mW (-30.7 mW, -22.7 %). The
fixed 51.5 mW of the specification's macro power is in both. The logic cells
alone (power less sign-off's macro figure) fell from 35.09 to 31.52 mW. The
table below splits the change by class, from ``make power-breakdown`` on
both runs.

=================  ========  ========  ========  ====================================
Class              r13 (mW)  r15 (mW)  Change    Cause
=================  ========  ========  ========  ====================================
SRAMs (Liberty)    48.78     21.67     -27.11    SRAM clock gates (kit's model)
Flops              17.92     15.37     -2.55     ingest staging gates
Clock tree         7.34      6.92      -0.42     fewer clock edges past the gates
Combinational      9.33      8.71      -0.62     staging write multiplexers gone
Hold buffers       0.50      0.53      +0.03
Fixed macro power  51.50     51.50     0
Total              135.37    104.69    -30.68
=================  ========  ========  ========  ====================================

The SRAM part, 88 % of the saving, rests on the kit's Liberty, which charges
an SRAM's internal power on every clock edge whatever its enable. A real
SRAM draws less while deselected, so that part is an estimate. The register
gates' part (about 3.6 mW from flops, tree and combinational logic) does not
depend on it.

By type, internal power fell from 68.12 to 38.52 mW, switching power from
13.28 to 12.19 mW, and leakage stayed at 2.48 and 2.47 mW, 99 % of it in the
SRAMs. By unit, the table below gives the named units that changed.

===============  ========  ========
Unit             r13 (mW)  r15 (mW)
===============  ========  ========
u_ingest         6.84      4.36
u_rowbuf         20.56     13.76
u_colbuf         26.55     8.70
u_schema         2.59      0.23
Flat names       5.51      4.99
Flow cells       11.63     10.96
===============  ========  ========

The walkers (7.44 mW), walk control (0.93), column builder (1.00), drain
(0.47) and AHB side (0.35) are unchanged to 0.01 mW.

Each SRAM is now clocked in exactly the cycles in which it is enabled, where
at 1.0 every SRAM was clocked in every cycle::

  Macro                Master           Enabled  Clocked  Power
  u_colbuf.g_valid[1]  fakeram7_128x64     1.0%     1.0%   0.15
  u_colbuf.g_value[0]  fakeram_256x64     40.4%    40.4%   1.13
  u_colbuf.g_value[4]  fakeram_256x64     24.3%    24.3%   0.72
  u_rowbuf.g_bank[0]   fakeram_256x64     64.7%    64.7%   1.70
  u_schema             fakeram7_64x28      2.6%     2.6%   0.19

The clock gates grew from 37 to 120, and the flops behind a gate from 14,086
(63.5 %) to 18,310 (82.5 %). The ingest has 4,224 of its 5,525 flops behind
its 64 staging gates, each open in 5 % to 84 % of the cycles.

3 Timing, clocks and layout
===========================

The table below sets r15 against r13. Slacks are sign-off's, W1 and W2 the
own routed timing report's at SS, clock figures the own clock report's on
extracted wires, hold buffers the own count.

==================================  ====================  ====================
Figure                              r13                   r15
==================================  ====================  ====================
Setup, func SS / TT / FF            +44.3 / +230.4 /      +63.9 / +216.8 /
                                    +311.6 ps             +295.2 ps
Hold, func SS / TT / FF             +40.0 / +23.1 /       +39.6 / +22.7 /
                                    +14.9 ps              +14.0 ps
Setup, shift SS / TT / FF           +133.0 / +278.2 /     +106.2 / +254.7 /
                                    +359.7 ps             +337.6 ps
Hold, shift SS / TT / FF            +40.0 / +23.1 /       +39.6 / +22.7 /
                                    +14.9 ps              +14.0 ps
W1, W2 at SS                        +74.8, +51.8 ps       +75.2, +61.7 ps
Insertion, skew at SS               280.6, 26.5 ps        319.6, 55.0 ps
Insertion, skew at FF               169.7, 17.9 ps        191.4, 28.3 ps
Row banks after their walkers       5.7 to 11.3 ps (SS),  16.4 to 44.6 ps (SS),
                                    2.1 to 9.7 ps (FF)    1.3 to 19.3 ps (FF)
Static drop, VSS / VDD              1.30 / 1.35 %         1.38 / 1.32 %
Cells after synthesis (sign-off)    94,402                86,927
Placed cells, cell area             106,895, 16,874 um2   99,808, 16,443 um2
Utilization, starting / final       53.3 / 54.0 %         52.1 / 53.2 %
Hold buffers, scan / SRAM / other   211 / 516 / 1,973     331 / 468 / 2,435
Vt, logic cells RVT / LVT           93,981 / 9,531        89,839 / 5,740
Vt, clock tree (all LVT)            683                   995
Vt, hold buffers, ECO cells (RVT)   2,583, 117            2,975, 259
SLVT instances                      0                     0
==================================  ====================  ====================

The frozen outline gives the new netlist a starting utilization of 50.9 % by
the outline script's estimate and 52.1 % measured after global placement.
Insertion and skew grew by the gate in each SRAM's clock path (the SRAM clock
pins now arrive latest, at 319.6 ps), within the limits of 350 and 80 ps.
The row-bank gates' enables come from the same steering as the chip enable,
and were timed with the worst at +104.6 ps at SS, against +136.9 ps for the
same chip enable at the macro. Hold buffers grew by 534, mostly functional.

4 Not checked or not kept
=========================

* The SRAM power saving rests on the kit's Liberty (section 2).
* Vt swaps and downsizing on the routed database were tried and not kept
  (r14, section 3): 0.05 mW for 33 ps of setup slack.
* The clock gates' test enable is ``test_mode``, which holds them open in
  capture, so a stuck gate enable cannot be observed by scan (design review
  C3). No pattern generation is run.
* The ingest unit bench still fails its six hand-over rate runs (review R12),
  as at 1.0; the rest of the unit benches pass.

5 Release run
=============

``signoff run signoff/r2c.toml --release`` on commit dec1c1f, on the build of
section 1, took 36 minutes on 8 cores and ended::

  SIGNOFF PASS r2c: 30 passed; not applicable: frozen, antenna, levels, faults

The record check, run here only, holds the figures of section 1 to the
committed ``runs/signoff.csv``.

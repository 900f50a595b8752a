=========================================
r13: power breakdown of release 1.0
=========================================

``make power-breakdown`` was run on the routed database of r13 and on the
power results of r13's recorded sign-off run (the per-instance table of its
power check, from the final database with TT parasitics and the reference
workload's activity, and the activity itself). The script sums sign-off's
figures by class, unit, type and Vt, and gives each SRAM's and each clock
gate's enabled share of the workload. It recomputes nothing. It stops on a
missing input or an unparsed line, and ``make power-breakdown-bad`` shows it
failing on a copy of the table with one truncated row::

  power_breakdown: FAIL unparsed line: .../power_bad/power/instances.tsv line 1000: 5 fields, 6 expected
  power-breakdown-bad: PASS, the breakdown fails on a truncated row (instances.tsv line 1000)

This is the baseline of release 1.1.

1 Total and classes
===================

Sign-off's figure of 135.37 mW holds 51.50 mW of fixed macro power from
the specification (3 mW for each 256x64 macro, 1.5 mW for each 128x64 and
0.5 mW for the schema macro, at full rate), which no change of the design
moves. The other 83.87 mW is the table's, split as follows::

  Class              Cells  Internal  Switching  Leakage  Total   Share
  SRAMs                 19     46.06       0.27     2.45  48.78   58.2%
  Flops              22184     17.17       0.74     0.01  17.92   21.4%
  Clock tree           683      2.20       5.14     0.00   7.34    8.8%
  Hold buffers        2700      0.25       0.26     0.00   0.50    0.6%
  Combinational      81328      2.44       6.87     0.02   9.33   11.1%
  Total             268083     68.12      13.28     2.48  83.87  100.0%

Leakage is 2.48 mW, of which the SRAMs hold 2.45 mW. RVT and LVT logic
cells leak 0.013 mW each at TT, so Vt swaps can recover little power at
this corner.

2 Causes
========

The table below gives the causes found, from the report's SRAM, gate and
unit tables.

=============================  ======  =============================================================
Cause                          mW      Seen in the breakdown
=============================  ======  =============================================================
SRAM clocks never stopped      48.78   Every SRAM's clock pin pulses in 100 % of the cycles, while
                                       the macros are enabled in 1.0 % (validity bank 1) to 64.7 %
                                       (row banks) of them. Each macro draws 2.55 to 2.59 mW
                                       whatever its use, as the kit's model charges every edge.
Ingest flops without a gate    6.84    0 of the ingest's 5,525 flops stand behind a clock gate.
                                       Its staging (4 lanes x 4 columns x 4 entries x 66 bits)
                                       loads one entry per column in a cycle, but clocks all four.
Other ungated flops            1.75    Walk control 0.93, drain 0.47, AHB 0.35 mW.
Clock tree                     7.34    683 cells, switching power of the tree's nets mostly.
=============================  ======  =============================================================

Shares of the enabled cycles, from the report::

  Macro                Master           Enabled  Clocked  Power
  u_colbuf.g_valid[0]  fakeram7_128x64     3.1%   100.0%   2.55
  u_colbuf.g_value[0]  fakeram_256x64     40.4%   100.0%   2.59
  u_colbuf.g_value[4]  fakeram_256x64     24.3%   100.0%   2.56
  u_rowbuf.g_bank[0]   fakeram_256x64     64.7%   100.0%   2.57
  u_schema             fakeram7_64x28      2.6%   100.0%   2.55

The 37 clock gates of 1.0 clock 14,086 of the 22,184 flops (63.5 %), in
the walkers (97.8 % of their flops), the column builder (83.4 %) and the
column buffer (91.0 %).

3 What was not done
===================

Synthesis leaves 70,651 gates with flat names, so the unit table gives
their 5.51 mW in a row of their own. The layout flow's own cells (tree,
repair, hold and port buffers, 11.63 mW) also have a row of their own. No
unit is given their power.

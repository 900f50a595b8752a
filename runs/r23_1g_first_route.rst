.. ===========================================================================
.. r23_1g_first_route.rst : first routed layout of the 1 GHz grade
.. ===========================================================================

====================================================
r23: first routed layout of the 1 GHz grade
====================================================

Run r23 took the placed trial of run r22 through routing, the ECO on the
routed database and finishing, and judged the result with a whole sign-off
run of ``signoff/r2c_1g.toml``. Synthesis (86,810 cells at 1,000 ps), the
floorplan, the tree and every flow setting are those of r22, and no RTL was
changed. ``make CPUS=0-7 THREADS=8 grade-route`` and then ``grade-finish``
ran on commit 0168c24 with the routing targets that were later committed as
c3f1538, before the hold-buffer stage of run r25 was added to them. Routing
from the tree took 2.7 minutes, the ECO and finishing 3.1 minutes. All
timing below is in ``func`` with the grade's constraints, at SS unless a
corner is named.

1 Routing and path classes
==========================

Global routing left no gcell edge over capacity and detailed routing no
router marker. The ECO's repair on extracted wires then fixed the hold
misses at FF, the worst of them -1.8 ps::

  global_route: 0 gcell edges over capacity, worst setup slack 16.4 ps (floor -60)
  detail_route: 0 router markers
  eco: routed: setup 25.3 ps, TNS 0.0 ps, hold -1.8 ps
  eco: 0 router markers left
  eco: after the ECO: setup 24.5 ps, TNS 0.0 ps, hold 14.1 ps

The class report (``make grade-classes``) timed the global routes and the
final database with propagated clocks. No class has a failing endpoint at
either stage. The table below sets both against r22's tree on placement
estimates.

===================================  ==============  ==============  ==============
Figure (ps)                          r22 tree        r23 global      r23 routed
                                                     route
===================================  ==============  ==============  ==============
Wires                                placement       global routes   extracted
Setup WNS, SS                        -6.8            +8.3            +24.5
Setup TNS, SS                        -6.8            0               0
Failing endpoints                    1               0               0
W1 (bank read to walker)             +26.0           +30.7           +51.5
W2 (walker to bank address)          +0.5            +15.8           +24.5
Hold WNS, SS                         +34.8           +35.7           +39.0
Hold WNS, FF                         +10.5           n/a             +14.1
Setup WNS, FF                        +201.0          n/a             +232.1
Hold buffers                         2,775           3,880           4,167
Within 100 ps of the setup limit     301             528             488
===================================  ==============  ==============  ==============

The reset path from ``core_rst_n`` to ``col_tvalid``, which failed by
6.8 ps on r22's estimates, passes on extracted wires. W1 and W2 run
through the same registers at both stages::

  W1: slack 51.5 ps, 17 cells, 1 RVT, hold buffers 0
      from u_rowbuf.g_bank[1].u_sram.u_macro/rd_out[33]
      to   g_walker[1].u_walker.header_ok_q$_DFFE_PP_/D
  W2: slack 24.5 ps, 18 cells, 6 RVT, hold buffers 2 (hold16208 33.1, hold27732 28.5 ps)
      from g_walker[3].u_walker.level_q[1]$_DFFE_PP_/QN
      to   u_rowbuf.g_bank[3].u_sram.u_macro/addr_in[1]

2 Clock tree
============

The clock report on the final database with extracted wires passes at both
corners::

  SS core_clk: insertion 329.3 ps (limit 350), skew 60.1 ps over all sinks (limit 80), 31.8 ps over flops
  FF core_clk: insertion 198.0 ps (limit 350), skew 30.7 ps over all sinks (limit 80), 17.4 ps over flops

The insertion at SS fell from 352.0 ps on r22's estimates to 329.3 ps. The
22,161 flops see the edge at 269.2 to 301.0 ps at SS and 167.3 to 184.7 ps
at FF, the 19 SRAM clock pins at 295.7 to 329.3 ps and 176.4 to 198.0 ps.
The table below gives each row bank's clock against the mean of its
walker's 2,204 registers. Every bank comes after its walker (specification,
section 7), by 13.6 to 40.0 ps at SS and 2.3 to 16.0 ps at FF.

========  ======  ==========  ==========
Row bank  Walker  SS (ps)     FF (ps)
========  ======  ==========  ==========
0         0       +19.3       +5.4
1         1       +35.8       +15.8
2         2       +29.5       +15.1
3         3       +35.9       +12.6
4         0       +13.6       +2.3
5         1       +30.6       +9.9
6         2       +28.3       +11.5
7         3       +40.0       +16.0
========  ======  ==========  ==========

3 Hold buffers near the setup limit
===================================

The final database holds 4,167 hold buffers (278 on scan links, 480 on
SRAM inputs and 3,409 on functional paths, 347.1 um2). Of them 488 carry a
worst setup path within 100 ps of the limit. The table below sorts them by
the class of that path's endpoint.

========================================  ==========  ======
Class of the path                         Global      Routed
                                          route
========================================  ==========  ======
Column buffer, other                      62          58
Row-bank address and gate enables (W2)    127         109
Ingest                                    335         317
Others                                    4           4
All                                       528         488
========================================  ==========  ======

Two of them lie within 25 ps of the limit, and both sit on the W2 path of
+24.5 ps, in series between the ``OA332`` and the ``AND3`` that steers
address bit 1 to banks 3 and 7, so the paths to both banks share them
(design review G4)::

  hold16208      BUFx2_ASAP7_75t_R    setup    24.5  delay  33.1  row_address  g_walker[3].u_walker.level_q[1]$_DFFE_PP_/QN -> u_rowbuf.g_bank[3].u_sram.u_macro/addr_in[1]
  hold27732      BUFx2_ASAP7_75t_R    setup    24.5  delay  28.5  row_address  g_walker[3].u_walker.level_q[1]$_DFFE_PP_/QN -> u_rowbuf.g_bank[3].u_sram.u_macro/addr_in[1]

The next lie at +28.8 ps, three on bank 3's address bit 4. The full list is
``routed_classes.txt`` in the grade's flow reports. Run r25 removes the
buffers that hold does not need from such segments.

4 Cause of the hold buffers
===========================

The grade carries 4,167 hold buffers against 3,163 in release 1.2's final
database. To find why, every hold buffer of the two tree databases (release
1.2's, and the grade's, which r22 and r23 share) was classed by the first
register or macro pin that its output reaches, through logic where needed.
This was a one-off count, not a make target. The table below gives it.

=========================================================  ============  ============
First pin reached, directly or through logic               1.2 tree      Grade tree
=========================================================  ============  ============
SRAM write data (``wd_in``)                                1,188         1,876
SRAM address (``addr_in``)                                 140           340
SRAM chip enable                                           9             14
Ingest ``skid_q`` (``row_tvalid`` and ``row_tdata``)       176           340
Ingest ``main_q``                                          91            115
Scan inputs                                                76            47
AHB ``transfer_wdata_q``                                   26            28
All hold buffers                                           1,710         2,775
=========================================================  ============  ============

Of the 1,065 more, 888 are on SRAM write data and address pins, where the
macro asks for 50 ps of hold. Their cause is the SRAM clocks. The SRAM clock
step of the tree sizes each SRAM's clock buffer until its clock pin sees the
edge 12 to 24 ps after its reference registers at SS (the walker for a row
bank, the leaf's own flops for the other macros). In the grade its 12 rounds
end with the SRAMs 20.4 to 55.8 ps after their references on placement
estimates, against 16.1 to 34.9 ps in release 1.2::

  sram_clocks: u_colbuf.g_value[5].u_sram.u_macro       BUFx10     38.9 ps (fast  13.7 ps) after leaf clkbuf_leaf_183_core_clk (4.8 um from its leaf, fed by clknet_5_22_0_core_clk)
  sram_clocks: u_rowbuf.g_bank[7].u_sram.u_macro        BUFx12     42.6 ps (fast  18.5 ps) after walker 3 (23.5 um from its leaf, fed by clknet_5_14_0_core_clk)
  sram_clocks: u_schema.u_sram.u_macro                  BUFx12     55.8 ps (fast  41.4 ps) after leaf clkbuf_leaf_125_core_clk (3.4 um from its leaf, fed by clknet_5_10_0_core_clk)

Five of the 19 end inside the window, and eleven end more than 34 ps after
their references: value banks 4 to 7, row banks 1, 2, 3, 5, 6 and 7, and the
schema SRAM. A later SRAM clock raises the hold need at every input of that
SRAM by the same amount. Run r24 tried more rounds of the step, and is not
kept.

5 Sign-off
==========

``signoff run signoff/r2c_1g.toml -j 8`` ran on a copy of r23's build
folder in 57 minutes. Every check passed except the record, which fails
because ``runs/signoff.csv`` has no row for the grade yet::

  PASS  frozen       4 of 4 items passed, 294 s
  PASS  equiv        6 of 6 items passed, 738 s
  PASS  slack        42 of 42 items passed, 1043 s
  PASS  ir           2 of 2 items passed, 2601 s
  PASS  rtl          7 of 7 items passed, 2807 s
          note: not a full proof: 4 of 68298 compare points rest on 20000 random cycles (g_walker[0].u_walker.check_fail_q, g_walker[1].u_walker.check_fail_q, g_walker[2].u_walker.check_fail_q and 1 more)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for r2c_1g: run once with --record, and commit it
  SIGNOFF FAIL r2c_1g (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The table below gives sign-off's figures against the grade's limits. The
frozen check found ports, pins, pin order and outline unchanged against
release 1.2.

========================================  =================  ===========================================
Figure                                    Limit              r23
========================================  =================  ===========================================
Setup, func SS / TT / FF                  at least 0         +23.4 / +156.6 / +224.9 ps
Hold, func SS / TT / FF                   at least 0         +38.9 / +22.9 / +14.1 ps
Setup, shift SS / TT / FF                 at least 0         +46.6 / +176.7 / +248.4 ps
Hold, shift SS / TT / FF                  at least 0         +38.9 / +22.9 / +14.1 ps
Static drop, VDD / VSS                    at most 3 %        2.46 % (17.2 mV) / 2.25 % (15.7 mV)
Power, func at TT on the workload         at most 133.3 mW   116.34 mW (81.0 mW in the macros)
SLVT instances                            0                  0 (RVT 80,731, 79.7 %; LVT 20,588, 20.3 %)
Cells after synthesis (sign-off's count)  at most 100,000    86,791
Placed cells, cell area                   --                 101,319, 16,549 um2
Utilization                               --                 53.4 %
DRC markers, router violations            0                  0, 0
Lines, branches covered                   at least 90 %      99.88 %, 98.76 %
Mutants caught, all and control           85 %, 70 %         28 of 30, 20 of 20
Rate, reads per reference row             4.0, 8             4.0, 8
core_clk mean arrival and skew at SS      --                 276.4 ps, 30.1 ps
========================================  =================  ===========================================

The Vt counts are the own count on r23's final database, and the clock
arrival and skew are sign-off's own figures. The power and drop rest on the
SRAMs' typical-only Liberty and are estimates. Both rails have their worst
drop at (92.4, 105.0) um, at buffers of the clock tree.

Sign-off's worst setup path differs from the own report's. It runs from
``row_tvalid`` to ``u_ingest.skid_q[122]`` at +23.4 ps and passes two hold
buffers, ``hold18011`` and ``hold27997`` (94.0 ps at SS), where the own
report gives the same path +33.7 ps. The port budget's reference clock
arrives 5.3 ps later in sign-off's session (298.3 against 293.0 ps), and
the rest of the 10.3 ps was not traced. By sign-off's timing this ingest
path is setup-critical and carries hold delay.

6 Not done
==========

The run was not made with ``--record``, so the grade has no row in
``runs/signoff.csv`` and its record check fails. Sign-off judged r23's
layout, without the hold-buffer stage, and was not run again on r25's. The
power with ``sram_clock_on`` at 1, the power breakdown and the grade's own
final checks are not part of this record. The copy of the global-route
class report from this run is headed "wires from placement", a label that
the committed script corrects; r25 timed the same global routes and gave
the same figures under the corrected label. The hold-buffer count of
section 4 classes each buffer by the first pin it reaches and was not
repeated on the routed database.

.. ===========================================================================
.. r26_1g_release.rst : release 1.3, the 1 GHz grade, from a fresh clone
.. ===========================================================================

============================================
r26: release 1.3, the 1 GHz grade
============================================

Release 1.3 is release 1.2.1's function with ``core_clk`` at 1,000 ps, laid
out anew in 1.2's outline and pins (specification, section 11). Its layout
is that of run r25, the first routed grade with the hold-buffer stage. Commit
0aff38d was cloned into a fresh folder next to the checkout, with an empty
build folder, and ``make CPUS=0-7 THREADS=8 CHECK_CPUS=0-7 signoff
SIGNOFF_FLAGS=--record`` ran there in 99 minutes at 8 threads, beside other
runs. It rebuilt release 1.2 from the released RTL and scripts, found its
final DEF equal to 1.2's, built the grade from its copy, wrote the grade's
views, ran the own checks on the final database, ran sign-off (3,299 s) and
then the power breakdown and the power with ``sram_clock_on`` at 1::

  grade-start: the DEF is release 1.2's, sha256 2c345cd2088123d7931c20425a3bafc84cafd55ae26d28af1bdabade0b1702c2
  hold_moves: 31 hold buffers removed, setup 35.3 ps, hold -1.8 ps
  eco: after the ECO: setup 35.3 ps, TNS 0.0 ps, hold 14.1 ps
  grade-check-input: PASS .../grade/flow/results/asap7/r2c/base copied to .../grade/checks/input, DEF sha256 99369df691e0f87d
  grade-final-checks: PASS
  PASS  frozen       4 of 4 items passed, 281 s
  PASS  slack        42 of 42 items passed, 1704 s
  PASS  ir           2 of 2 items passed, 3299 s
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS r2c_1g: 30 passed; not applicable: antenna, levels, faults, record
  grade-power: PASS
  own checks: PASS

The recorded figures were committed as 778339c, and ``signoff run
signoff/r2c_1g.toml --release`` on that commit, on the same build, gave
SIGNOFF PASS with 31 checks passed (the record's 25 items included; antenna,
levels and faults not applicable) in 56 minutes::

  SIGNOFF PASS r2c_1g: 31 passed; not applicable: antenna, levels, faults

The final DEF has sha256
99369df691e0f87df19a72a558b5e9889d435b443c387b46bcefd413f0003468, and the
final DEF of r25's working build has the same hash, so the release carries
r25's layout. Its pictures are ``r25_routed.png`` and ``r25_cells.png`` and
were not drawn again.

1 The grade's layout
====================

Synthesis, the tree, routing, the hold stage and the ECO gave the figures of
r25 again. The table below sets the flow's own reports of both runs side by
side, on extracted wires in ``func`` at SS unless a corner is named.

========================================  ==================  ==================
Figure                                    r25                 r26
========================================  ==================  ==================
Cells after synthesis (flow's count)      86,810              86,810
Global route: overflow, worst setup       0, +16.4 ps         0, +16.4 ps
Classes at global route: WNS, W1, W2      +8.3, +30.7,        +8.3, +30.7,
                                          +15.8 ps            +15.8 ps
Router markers                            0                   0
Hold stage: removed, needed               31, 9               31, 9
Setup WNS at SS, failing endpoints        +35.3 ps, 0         +35.3 ps, 0
W1, W2 at SS                              +51.5, +41.4 ps     +51.5, +41.4 ps
Hold WNS, SS and FF                       +39.0, +14.1 ps     +39.0, +14.1 ps
Setup WNS, FF                             +235.3 ps           +235.3 ps
Hold buffers                              4,145               4,145
Scan, SRAM, functional                    275, 480, 3,390     275, 480, 3,390
Within 100 ps of the setup limit          460                 460
Column buffer other, W2, ingest, others   58, 88, 310, 4      58, 88, 310, 4
Closest to the setup limit                +40.5 ps            +40.5 ps
========================================  ==================  ==================

The closest hold buffers are again three on walk control's ``job_read_q[8]``
to bank 6's address, and the W2 path runs to bank 3's address bit 7::

  hold16260      BUFx4_ASAP7_75t_R    setup    40.5  delay  39.5  row_address  u_walk_ctrl.job_read_q[8]$_DFFE_PP_/QN -> u_rowbuf.g_bank[6].u_sram.u_macro/addr_in[3]
  W2: slack 41.4 ps, 19 cells, 6 RVT, hold buffers 3 (hold16186 44.9, hold27713 30.2, hold28096 29.1 ps)

The grade holds 4,145 hold buffers against 3,163 in release 1.2. The cause
is the placement of the SRAM clocks (run r23, section 4). Forty rounds of
SRAM clock sizing removed 953 of them but failed the clock report (run r24),
and that trial was not kept, so the count stays as it is in the release.

2 Clock tree
============

``make grade-final-checks`` ran the clock report on the final database with
extracted wires. It had not been run on this layout before (run r25,
section 4). It passes at both corners with r23's figures::

  SS core_clk: 22161 flops 269.2 to 301.0 ps, 19 SRAM clock pins 295.7 to 329.3 ps
  SS core_clk: insertion 329.3 ps (limit 350), skew 60.1 ps over all sinks (limit 80), 31.8 ps over flops
  FF core_clk: 22161 flops 167.3 to 184.7 ps, 19 SRAM clock pins 176.4 to 198.0 ps
  FF core_clk: insertion 198.0 ps (limit 350), skew 30.7 ps over all sinks (limit 80), 17.4 ps over flops
  grade-clock-report: PASS SS and FF on extracted wires, constraints/r2c_1g_func.sdc

The table below gives each row bank's clock against the mean of its
walker's 2,204 registers. Every bank comes after its walker, by 13.6 to
40.0 ps at SS and 2.3 to 16.0 ps at FF.

========  ======  ==========  ==========  ==========  ==========
Row bank  Walker  SS (ps)     FF (ps)     Walker      Walker
                                          mean, SS    mean, FF
========  ======  ==========  ==========  ==========  ==========
0         0       +19.3       +5.4        282.0       174.0
1         1       +35.8       +15.8       279.8       171.9
2         2       +29.5       +15.1       285.3       173.5
3         3       +35.9       +12.6       280.3       172.6
4         0       +13.6       +2.3        282.0       174.0
5         1       +30.6       +9.9        279.8       171.9
6         2       +28.3       +11.5       285.3       173.5
7         3       +40.0       +16.0       280.3       172.6
========  ======  ==========  ==========  ==========  ==========

3 Own checks
============

Every own check of ``make grade-final-checks`` passed on the final database,
and every bad input failed its check::

  slvt_count: 0 SLVT instances (limit 0); RVT 80710 (79.7%), LVT 20587 (20.3%), macros and others 19, fillers, decaps and taps 157613
  slvt_count: 1066 clock cells, 0 of them not LVT
  utilization: 53.4% of a 54072 um2 core; 101297 cells 16547 um2 (4145 hold buffers, 1050 spares 110.1 um2), taps 272 um2, macros 12046 um2 (6_final.odb)
  hold_buffers: total        4145 cells    345.1 um2
  check_floorplan: utilization 53.4%, core 189.65 x 285.12 um, 19 macros, chains 3153 3154 3154 3154 3154 3154 3154 98, 101 of 120 clock gates on scan_en
  check_floorplan: 19 of 19 sram clock gates on scan_en once test_mode is 1
  check_spares: 40 clusters, 820 spare gates and 80 flops with 150 ties, 110.1 um2 (6_final.odb)
  check_spares: 100247 placed logic cells, farthest 28.2 um from a cluster (_107937_ at (35.4, 180.2), nearest cluster c1r4), limit 30 um
  check_spares: 8 of 8 metal revision pairs whole, metal revision 0x01
  scan-flush: PASS 22175 of 22175 scan flops on 8 chains (3153/3154/3154/3154/3154/3154/3154/98), 28289 bits compared, 0 mismatches, 0 unknown, 0 faults, 5 s
  scan-capture: PASS 22175 flops, 22027 compared (13901 captured, 8126 held), 0 mismatches, 0 unknown, 148 not compared (D unknown), 0 faults, 33 s
  sram_clocks netlist: PASS on .../checks/input/r2c.v: 9 cases, 19 pins over 3250 cycles, 2 s
  read_revision netlist: PASS on .../checks/input/r2c.v, expected 0x52321201: read 0x52321201 after 5 wait cycles, CONTROL bits 0x3 in 9 reads, 0 s
  grade-xcheck: PASS
  grade-pin-order: PASS .../grade/flow/views/r2c_pin_order.csv, 705 ports, equal to views/release_1.2/r2c_pin_order.csv
  check_views: PASS
  grade-structure-checks-bad: PASS every bad input failed its check
  grade-gate-checks-bad: PASS every bad input failed its check

The read-back of the fresh views against the final database stayed within
its 2.0 ps tolerance on every model (largest difference -1.44 ps, at SS).
Sign-off's rebuilt check found the abstract, the five timing models and the
pin order in ``views/release_1.3`` equal to those of this build. No spare
cell is used, and the 148 flops left out of the capture test are walker
flops whose D is unknown before capture.

4 Sign-off
==========

Sign-off passed 30 checks. The table below gives its figures against the
grade's limits, beside those of run r23, the same flow without the hold
stage. The Vt counts are the own count on each final database.

========================================  =================  ===========================  ===========================
Figure                                    Limit              r23                          r26
========================================  =================  ===========================  ===========================
Verdict                                   --                 FAIL, record only            PASS, 30 checks
Setup, func SS / TT / FF                  at least 0         +23.4 / +156.6 / +224.9 ps   +33.9 / +162.4 / +228.3 ps
Hold, func SS / TT / FF                   at least 0         +38.9 / +22.9 / +14.1 ps     +38.9 / +22.9 / +14.1 ps
Setup, shift SS / TT / FF                 at least 0         +46.6 / +176.7 / +248.4 ps   +46.7 / +176.1 / +248.3 ps
Hold, shift SS / TT / FF                  at least 0         +38.9 / +22.9 / +14.1 ps     +38.9 / +22.9 / +14.1 ps
Static drop, VDD                          at most 3 %        2.46 % (17.2 mV)             2.46 % (17.2 mV)
Static drop, VSS                          at most 3 %        2.25 % (15.7 mV)             2.25 % (15.7 mV)
Power, func at TT on the workload         at most 133.3 mW   116.34 mW                    116.33 mW
Macro power, leakage                      --                 81.0 mW, --                  81.03 mW, 2.49 mW
SLVT instances                            0                  0                            0
RVT, LVT                                  --                 80,731, 20,588               80,710, 20,587
Cells after synthesis (sign-off's count)  at most 100,000    86,791                       86,791
Placed cells, cell area                   --                 101,319, 16,549 um2          101,297, 16,547 um2
Utilization                               --                 53.4 %                       53.4 %
DRC markers, router violations            0                  0, 0                         0, 0
Lines, branches covered                   at least 90 %      99.88 %, 98.76 %             99.88 %, 98.76 %
Mutants caught, all and control           85 %, 70 %         28 of 30, 20 of 20           28 of 30, 20 of 20
Rate, reads per reference row             4.0, 8             4.0, 8                       4.0, 8
core_clk mean arrival and skew at SS      --                 276.4 ps, 30.1 ps            276.4 ps, 30.2 ps
========================================  =================  ===========================  ===========================

Sign-off also gives 905,671 um of wire, 92,403 timed endpoints and 12.6 ps
of port-register skew at SS (limit 50 ps). The frozen check found ports,
pins, pin order and outline unchanged against release 1.2. The drop on both
rails is worst at (92.4, 105.0) um, at buffers of the clock tree. The power
and drop rest on the SRAMs' typical-only Liberty and are estimates.

Sign-off's worst setup path runs from ``row_tvalid`` to
``u_ingest.skid_q[165]`` at +33.9 ps and passes two hold buffers,
``hold18330`` (30.2 ps) and ``hold18331`` (52.0 ps), as in sign-off's setup
report at SS. The own report gives the same endpoint +44.0 ps through the
same two buffers. In sign-off's session the port budget's reference clock
arrives at 298.2 ps. Run r23 found the own report's reference 5.3 ps
earlier, and the 10.1 ps were not traced again here.
The stage did not list the two buffers, because on the own timing their path
lay more than 40 ps from the limit. No path lies within 25 ps of its setup
limit by sign-off's timing either, so no hold buffer sits on a
setup-critical segment (design review G4).

Sign-off's endpoint table gives the macro inputs' hold (design review G3).
The worst is a row bank's write data, ``u_rowbuf.g_bank[5]`` ``wd_in`` from
the ingest, at +72.4 ps at SS and +19.7 ps at FF. The worst row-bank address
from a walker has +26.0 ps at FF.

5 Power
=======

Sign-off's 116.33 mW on the workload at TT splits into 35.30 mW of logic
cells, 23.69 mW of the SRAMs' Liberty power and 57.34 mW of fixed macro
estimate at 1 GHz. Release 1.2 drew 105.5 mW, with 32.3, 21.7 and 51.5 mW.
The power breakdown (``make grade-power``) gives the split by class in the
table below, in mW. Its total is the cells' part, without the fixed
estimate.

===================  =======  ========  =========  =======  =====
Class                Cells    Internal  Switching  Leakage  Total
===================  =======  ========  =========  =======  =====
SRAMs                19       21.04     0.21       2.45     23.69
Flops                22,265   16.29     0.81       0.01     17.11
Clock tree           1,066    2.92      5.15       0.01     8.07
Hold buffers         4,145    0.38      0.29       0.00     0.67
Combinational        73,821   2.61      6.81       0.03     9.44
All                  101,316  43.24     13.26      2.49     58.99
===================  =======  ========  =========  =======  =====

The table below splits the leakage by threshold voltage. The SRAMs hold
nearly all of it.

===========  =======  ============
Vt           Cells    Leakage (mW)
===========  =======  ============
RVT          80,710   0.012
LVT          20,587   0.026
SLVT         0        0.000
SRAM macros  19       2.449
===========  =======  ============

Sign-off's power check, run again on the same workload with ``CONTROL``
written 0x3 (``signoff run signoff/r2c_1g.toml --only power`` with
``+sram_clock_on=1``), gave 144.53 mW with 108.85 mW in the macros. Release
1.2.1 gave 130.79 and 98.1 mW in the same way at 1,111 ps (run r20). The
figure is an estimate and is stated only, because the limit applies with
the bit at 0.

6 Release 1.2.1 at the same head
================================

``make CPUS=11-14 THREADS=4 CHECK_CPUS=11-14 signoff-1.2.1`` ran in the same
clone at commit 778339c, beside the ``--release`` run. The ECO's layout had
been built there before at 8 threads. Its final DEF has sha256
d0ff2f7340f2a03037795d137649d36bebfc35467b6adaf34c41418c2bcad266, equal to
r20's, every own check of ``make eco-final-checks`` passed with every bad
input failing its check, and sign-off passed with the record compared::

  eco-final-checks: PASS
  PASS  mutants      2 of 2 items passed, 6642 s
  SIGNOFF PASS r2c_eco: 31 passed; not applicable: antenna, levels, faults

Its figures are those of run r21: setup +49.5 ps, hold +11.3 ps and
105.44 mW, so release 1.2.1 still builds and signs off at the release
head. CI on a clean clone of c7c44b5 with an empty HOME passed its 11 steps
in 62 minutes on three cores beside both sign-off runs.

7 Not done or noticed
=====================

Sign-off's RTL check is not a full proof::

  note: not a full proof: 4 of 68298 compare points rest on 20000 random cycles (g_walker[0].u_walker.check_fail_q, g_walker[1].u_walker.check_fail_q, g_walker[2].u_walker.check_fail_q and 1 more)

The four walkers' ``check_fail_q`` registers rest on random cycles, as in
r23. Sign-off's SDC check notes that the grade's design description still
names release 1.2's flow constraints::

  note: the design's flow.sdc names constraints/r2c_func.sdc, which the main [[mode]] does not list

The grade's flow itself reads ``constraints/r2c_1g_*.sdc`` at 1,000 ps
(run r22), and the description was left as it is. The power breakdown read
the fixed macro estimates from release 1.2's limits file, so its line
"power.macro_mw estimates 51.500 limits, today" was stale. The grade's own
estimate is 57.34 mW, equal to what sign-off added. The breakdown now reads
the limits of its own run (commit c7c44b5), and ``make grade-power`` run
again on r26's sign-off results gives the line as 57.340 and passes. Its
other figures are those of section 5.

The hold-buffer count stays higher than release 1.2's, for the cause of
section 1. By sign-off's timing the worst setup path carries 82.2 ps of hold
delay at +33.9 ps, outside the 25 ps of G4 but inside the hold stage's
40 ps, which judges on the own timing only.

Sign-off's notes also give the equivalence and RTL checks compared with
``scan_en`` and ``test_mode`` at 0, ``core_rst_n`` listed as a crossing with
a reason and not verified, mutants 14 and 16 set aside by rule and redrawn,
survivors 19 and 28 as in release 1.2.1, and the DRC deck run on 116 of the
580 windows. The power of release 1.2.1 with the bit at 1
(``make eco-power``) was still running at the same head when this record was
written and is not part of it.

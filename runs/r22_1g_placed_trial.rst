.. ===========================================================================
.. r22_1g_placed_trial.rst : first placed trial of the 1 GHz grade
.. ===========================================================================

================================================
r22: first placed trial of the 1 GHz grade
================================================

Release 1.3 is release 1.2.1's function at 1 GHz (``core_clk`` 1,000 ps at
SS with OCV), in release 1.2's outline and pins. This trial synthesized the
patched copy of ``make grade-source`` against the grade's constraints
(``constraints/r2c_1g_*.sdc``) and took it through release 1.2's floorplan,
macro placement, pins, grid and hooks to placement and then through the
clock tree and its repair, to learn which path classes fail. No RTL was
changed, detailed routing was not run, and no attempt was made to close
timing.

Every figure below was made by ``make CPUS=4-11 THREADS=8 grade-cts``,
``grade-picture`` and ``grade-release-classes`` on commit 752cab2, exported
to a folder of its own with an empty build folder (about 2.6 minutes to the
tree). The release 1.2 databases that ``grade-release-classes`` times come
from the working build, whose final DEF has release 1.2's hash (2c345cd2...1702c2).
All timing is at SS in ``func``, with the scan flops swapped in after the
floorplan, the clock gates, 5 % OCV, 10 % on the SRAMs and the uncertainties
of the grade's constraints. The flow's SDC was checked to carry the
1,000 ps period at synthesis, placement and the tree.

1 Synthesis and placement
=========================

Synthesis at 1,000 ps gave 86,810 cells (22,185 registers), against 87,428
for the same copy at 1,111 ps (run r20). Of the standard cells 8,172 are LVT
(9.4 %, 6.6 % of their area). The synthesis estimate meets 1,000 ps by
4 ps::

  Note: [FLOW-040] 86810 cells, 22185 of them registers, area 25306.3; the clock of 1000 ps is met with 4 ps to spare, ...

The floorplan stage gave 50.9 % starting utilization (52 % planned), and the
floorplan check passed at 52.3 % after the first global placement, with the
19 SRAM gates of release 1.2.1 on ``scan_en`` once ``test_mode`` is 1. Die,
core, the 19 macros (place and orientation) and all 731 pin shapes of the
placed database are equal to those of release 1.2's placed database (a
one-off comparison of the two databases, not a make target).

The table below sets the placed trial against release 1.2's own databases
timed with the grade's constraints. The first column, 1.2's routed database
on extracted wires, is where the grade starts from.

==========================  ==============  ==============  ==============
Figure (ps, SS, func)       1.2 routed      1.2 placed      r22 placed
==========================  ==============  ==============  ==============
Clocks, wires               propagated,     ideal,          ideal,
                            extracted       estimated       estimated
Setup WNS                   -79.3           -99.9           -106.3
Setup TNS                   -35,180.4       -13,561.7       -1,451.5
Failing endpoints           1,491           825             65
W1 (bank read to walker)    -45.3           -7.4            +51.6
W2 (walker to bank address) -79.3           -6.2            +64.3
Hold WNS                    +36.7           +19.4           +21.6
==========================  ==============  ==============  ==============

2 Failing classes at placement
==============================

The table below counts the failing endpoints by unit, with the worst slack
of each class in parentheses. The row-bank class holds the banks' address
pins and their clock gates' enables (W2).

========================================  ===============  ===============
Class                                     1.2 routed       r22 placed
========================================  ===============  ===============
Column buffer, bank queue entries         1,269 (-72.9)    48 (-15.2)
Column buffer, other                      11 (-33.1)       0
Row-bank address and gate enables (W2)    62 (-79.3)       0
Walker registers                          45 (-47.9)       3 (-46.5)
Column builder                            52 (-24.1)       0
Ingest                                    29 (-18.9)       14 (-106.3)
Drain                                     12 (-2.3)        0
AHB counters                              9 (-33.3)        0
Walk control                              2 (-4.6)         0
Others                                    0                0
========================================  ===============  ===============

Three classes fail on the placed trial. The table below gives the worst path
of each, with the cells that drive it (the launch register included) and the
RVT cells among them. No hold buffer exists before the tree.

=====================  ==============================  ==================================  =======  =====  ====
Class                  Startpoint                      Endpoint                            Slack    Cells  RVT
=====================  ==============================  ==================================  =======  =====  ====
Ingest                 ``row_tdata[1]``                ``u_ingest.size_q[0]``              -106.3   13     2
Walker registers       ``g_walker[1]...level_q[1]``    ``g_walker[1]...action_q[1]``       -46.5    24     1
Bank queue entries     ``u_colbuild.total[2]``         ``u_colbuf.g_queue[3]...``          -15.2    24     1
                                                       ``data_register[95]``
W1                     ``u_rowbuf.g_bank[3]`` read     ``g_walker[3]...header_ok_q``       +51.6    13     2
W2                     ``g_walker[2]...level_q[1]``    ``u_rowbuf.g_bank[6]`` address      +64.3    24     1
=====================  ==============================  ==================================  =======  =====  ====

All 14 ingest endpoints start at ``row_tdata``. The port budget stays 500 ps
of input delay, so the row input keeps 425 ps of the 1,000 ps period after
uncertainty and setup, against 536 ps at 1,111 ps. The worst path spends
114.5 ps in one AO32 behind a long wire (lines of the placed timing
report)::

                        500.0  500.0 v input external delay
       2   20.5   84.5   68.8  651.3 v load_slew11310/Y (BUFx3_ASAP7_75t_R)
       5    3.0   30.1  114.5  765.9 v _110407_/Y (AO32x2_ASAP7_75t_L)
       1    0.6   19.6   28.1 1031.2 ^ _135914_/Y (AO32x1_ASAP7_75t_L)
                              -106.3   slack (VIOLATED)

The 48 queue endpoints all start in the column builder, and the three walker
endpoints are bits of walker 1's action register, reached from its own level
register. The dereference loop itself passes on the placed estimates.

3 Clock tree and repair
=======================

The flow's repair after the tree started from -246.7 ps and -291.5 ns over
4,012 endpoints, with the clock propagated and the port budgets taken from
the mean arrival at the port registers. After setup and hold repair the
database gives the figures below, on wires estimated from placement.

=============================  ==================  ==================
Figure                         1.2 tree, 1,000 ps  r22 tree
=============================  ==================  ==================
Setup WNS, SS                  -97.9               -6.8
Setup TNS, SS                  -41,585.7           -6.8
Failing endpoints, SS          1,677               1
W1, W2 at SS                   -60.1, -97.9        +26.0, +0.5
Hold WNS, SS and FF            +28.8, n/a          +34.8, +10.5
Setup WNS, FF                  n/a                 +201.0
Hold buffers                   1,710               2,775
=============================  ==================  ==================

The one failing endpoint is the reset assertion path from ``core_rst_n``
through the reset gate to ``col_tvalid`` (8 cells), which the 1,000 ps bound
less the 445 ps output budget leaves at -6.8 ps. W2 is met by 0.5 ps while
it carries 81.4 ps of hold buffers (section 4). The repair inserted 2,655
hold buffers and then 120 more (47 on scan links, 264 on SRAM inputs, 2,464 on functional
paths, 240.6 um2). After the tree 81.4 % of the standard cells are RVT and
18.6 % LVT, with no SLVT, and all 1,047 clock cells are LVT.

The clock report fails on the placed estimates at SS::

  SS core_clk: insertion 352.0 ps (limit 350), skew 68.4 ps over all sinks (limit 80), 32.6 ps over flops
  SS   row bank 4  +19.4 ps after walker 0 (mean 291.3 ps over 2204 registers)
  SS core_clk: FAIL
  FF core_clk: insertion 226.0 ps (limit 350), skew 53.3 ps over all sinks (limit 80), 22.9 ps over flops

Every row bank is clocked 19.4 to 41.1 ps after its walker's registers at
SS, and 6.4 to 17.2 ps after them at FF.

4 Hold buffers near the setup limit
===================================

Review finding G4 allows hold delay on branches of the loop that carry no
setup-critical path and forbids it on segments that such a path shares. The
report lists every hold buffer whose worst setup path passes within 100 ps
of the setup limit, with that path. Of the 2,775 hold buffers, 301 do (194
BUFx2 and 107 BUFx4, all RVT), and the table below sorts them by the class
of their path's endpoint. None lies on a failing path.

========================================  =====  ====================================================
Class of the path                         Count  Paths
========================================  =====  ====================================================
Row-bank address and gate enables (W2)    71     45 from walker level registers, 26 from walk
                                                 control's ``job_read_q``
Column buffer, value and validity banks   61     48 value-bank and 11 validity-bank address pins
                                                 and 2 value-bank enables, from the drain's
                                                 ``current_valid``, ``drop`` and ``finish``
Ingest                                    164    160 from ``row_tvalid`` to ``skid_q``, 4 inside
                                                 the ingest
Schema SRAM                               3      its read data to its own ``ce_in``
Drain                                     2      from ``core_rst_n``
========================================  =====  ====================================================

Of the 301, 263 lie within 50 ps of the limit. The W2 path of 0.5 ps carries
three of them, 81.4 ps in all. ``hold25526`` sits ahead of the AND3 whose
output feeds the address pins 2 of banks 0 and 4, so both banks' paths share
it::

  hold17887      BUFx2_ASAP7_75t_R    setup     0.5  delay  28.2  row_address  g_walker[0].u_walker.level_q[0]$_DFFE_PP_/QN -> u_rowbuf.g_bank[0].u_sram.u_macro/addr_in[2]
  hold17888      BUFx2_ASAP7_75t_R    setup     0.5  delay  26.1  row_address  g_walker[0].u_walker.level_q[0]$_DFFE_PP_/QN -> u_rowbuf.g_bank[0].u_sram.u_macro/addr_in[2]
  hold25526      BUFx2_ASAP7_75t_R    setup     0.5  delay  27.1  row_address  g_walker[0].u_walker.level_q[0]$_DFFE_PP_/QN -> u_rowbuf.g_bank[0].u_sram.u_macro/addr_in[2]
  hold17909      BUFx4_ASAP7_75t_R    setup     1.5  delay  37.2  row_address  g_walker[0].u_walker.level_q[0]$_DFFE_PP_/QN -> u_rowbuf.g_bank[4].u_sram.u_macro/addr_in[2]

On release 1.2's routed database timed at 1,000 ps the same count is 790 of
3,163, and the start path (walker 3's level register to bank 7's address,
-79.3 ps, 23 cells, 10 of them RVT) carries two of them, 89.1 ps in all. The
full list is ``cts_classes.txt`` in the grade's flow reports, written by
``make grade-cts``. ``grade/path_classes.tcl`` fails when the failing
endpoints it lists do not add up to the timer's total; a copy limited to 20
paths failed so on the placed database (-1,227.8 ps against -1,451.5 ps).

The placed trial is drawn in ``r22_placed.png`` by ``make grade-picture``,
with standard cells grey, macros blue with their pin edge red, clock gates
orange and spare clusters green, as in release 1.2's pictures.

5 Not done here
===============

Routing and extraction were not run on the grade, so no figure of the trial
is on extracted wires, and the placed and tree figures are not those that
sign-off would read. The clock report's insertion limit fails by 2.0 ps on
the placed estimates, which ``make grade-cts`` reports as its failure. The
hold need of each listed buffer at FF was not evaluated, so it is not known
how many could move to a branch that carries no setup-critical path. The
shift mode was not timed. The clock report reads release 1.2's func SDC,
whose clocks differ from the grade's in period only, which insertion, skew
and order do not depend on. The equivalence of the grade's netlist with the
patched RTL was not checked.

.. ===========================================================================
.. r25_hold_stage.rst : hold buffers off setup-critical segments
.. ===========================================================================

====================================================
r25: the hold-buffer stage of the 1 GHz grade
====================================================

Review finding G4 forbids hold delay on a segment that a setup-critical
path shares, and allows it on branches of the loop that carry none. On the
first routed grade (run r23) the W2 path of +24.5 ps passed two hold
buffers, ``hold16208`` and ``hold27732``, 61.6 ps in all, in series between
the ``OA332`` and the ``AND3`` that steers address bit 1 to banks 3 and 7.

``grade/hold_moves.tcl`` now runs on the filled route, before the ECO's
repair, on extracted wires at SS and FF in one session. A hold buffer whose
worst setup path comes within 40 ps of the limit is removed where the hold
paths through it keep 15 ps without its delay. Its nets are then routed
again (incremental global route, then detailed route), and the stage
repeats, at most three times, until nothing more can go. The limit stands
15 ps above the 25 ps that makes a path setup-critical, because the ECO's
repair and the extracted wires of the merged nets move slacks by a few ps.
The ECO then repairs what hold is left, as before.

``make CPUS=12-14 THREADS=8 grade-finish`` ran with the stage of commit
c3f1538, with every other input as in r23, in 7.6 minutes. Commit be82223
later printed the stage's "needed" lines with one decimal. The SRAM clock
step, global routing and detailed routing gave the same figures as in r23,
so the stage alone makes the difference.

1 What the stage did
====================

The first round removed 31 buffers and kept 9 that hold needs. The second
round found nothing more::

  hold_moves: round 1, 31 hold buffers within 40 ps of the setup limit can go, 9 are needed
  hold_moves:   hold16208      setup   24.5 ps, hold   51.2 ps, delay  11.0 ps, on _067516_
  hold_moves:   hold28181      setup   28.8 ps, hold   49.7 ps, delay  15.4 ps, on net22515
  hold_moves:   hold27804      setup   33.7 ps, hold   41.9 ps, delay  11.6 ps, on row_tdata[15]
  hold_moves: round 2, 0 hold buffers within 40 ps of the setup limit can go, 9 are needed
  hold_moves: 31 hold buffers removed, setup 35.3 ps, hold -1.8 ps

Of the 31, 23 sat on row-bank address paths (11 from walker 3's
``level_q[1]``, 12 from walk control's ``job_read_q[8]``) and 8 on ingest
paths from ``row_tvalid`` and ``row_tdata``. Their paths had 24.5 to
39.6 ps of setup slack, and the hold paths through them 31.4 to 54.6 ps at
FF. ``hold16208``, the first of the pair on r23's W2 path, went in the
first round. Its partner ``hold27732`` stayed, because the stage takes one
of two buffers in series per round, and in the second round its worst
setup path no longer came within 40 ps. The final report gives it +49.3 ps,
on the path to bank 7's address bit 1.

The 9 kept buffers are all on ingest paths from ``row_tvalid`` to
``skid_q``: four pairs in series and one alone, with setup 38.3 to 39.7 ps
and hold 23.7 to 26.2 ps at FF, which their delays of 11.8 to 15.5 ps would
take below 15 ps. After the ECO their paths have +46.0 to +47.4 ps. The
hold miss of -1.8 ps that the stage leaves is r23's, which the ECO repairs
in both runs::

  eco: routed: setup 35.4 ps, TNS 0.0 ps, hold -1.8 ps
  eco: 0 router markers left
  eco: after the ECO: setup 35.3 ps, TNS 0.0 ps, hold 14.1 ps
  eco: 1074 spare and metal revision cells unchanged

2 Against r23
=============

The table below sets the final database of r25 against r23's, both on
extracted wires.

========================================  ==================  ==================
Figure                                    r23                 r25
========================================  ==================  ==================
Setup WNS, SS                             +24.5 ps            +35.3 ps
W1, W2 at SS                              +51.5, +24.5 ps     +51.5, +41.4 ps
Hold WNS, SS and FF                       +39.0, +14.1 ps     +39.0, +14.1 ps
Setup WNS, FF                             +232.1 ps           +235.3 ps
Failing endpoints, every class            0                   0
Hold buffers                              4,167               4,145
Scan, SRAM, functional                    278, 480, 3,409     275, 480, 3,390
Hold buffer area                          347.1 um2           345.1 um2
Within 100 ps of the setup limit          488                 460
Column buffer other, W2, ingest, others   58, 109, 317, 4     58, 88, 310, 4
Within 25 ps of the setup limit           2                   0
Closest to the setup limit                +24.5 ps            +40.5 ps
Cells, area                               101,319, 16,549     101,297, 16,547
                                          um2                 um2
Utilization of the 54,072 um2 core        53.4 %              53.4 %
RVT, LVT                                  80,731, 20,588      80,710, 20,587
SLVT, clock cells not LVT                 0, 0                0, 0
Router markers                            0                   0
========================================  ==================  ==================

The closest hold buffers of r25 lie 40.5 ps from the setup limit, so none
sits on a segment of a path within 25 ps. They are three on walk control's
``job_read_q[8]`` to bank 6, and the W2 path itself now runs to
bank 3's address bit 7, past three hold buffers that the stage left because
its slack is above 40 ps::

  hold16260      BUFx4_ASAP7_75t_R    setup    40.5  delay  39.5  row_address  u_walk_ctrl.job_read_q[8]$_DFFE_PP_/QN -> u_rowbuf.g_bank[6].u_sram.u_macro/addr_in[3]
  W2: slack 41.4 ps, 19 cells, 6 RVT, hold buffers 3 (hold16186 44.9, hold27713 30.2, hold28096 29.1 ps)
      from g_walker[3].u_walker.level_q[1]$_DFFE_PP_/QN
      to   u_rowbuf.g_bank[3].u_sram.u_macro/addr_in[7]

The worst setup path at SS is now a bank queue entry of the column buffer
(``u_colbuf.g_queue[7].data_register[174]``, +35.3 ps). Release 1.2's final
database has 3,163 hold buffers in 102,234 cells at the same 53.4 %. The
grade's count stays higher for the cause given in run r23 (section 4).

3 Pictures
==========

``make grade-routed-pictures`` drew the final database. ``r25_routed.png``
shows the routed block, and ``r25_cells.png`` its cells without wires: the
19 macros blue with their pin edge red, the standard cells grey, the clock
gates orange, the spare clusters green and the metal revision bits purple.

4 Not done
==========

Sign-off was not run on this layout. Its last whole run is r23's, on the
layout without the stage. The clock report was not run on r25's final
database. The stage changes no clock net and the tree and routes are r23's,
so r23's clock figures are expected to hold, but they were not measured
again. The hold slack that a path keeps without a removed buffer is the
stage's own estimate before the ECO, and the final hold of every path is
judged only by the timing of the final database (+14.1 ps at FF). The views
in ``views/release_1.3`` were written again from this layout (commit
0aff38d). Power, drop and the grade's own final checks were not run on it.

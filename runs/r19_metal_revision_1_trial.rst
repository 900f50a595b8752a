.. ===========================================================================
.. r19_metal_revision_1_trial.rst : trial of metal revision 1 on 1.2
.. ===========================================================================

==========================================================
r19: metal revision 1 tried on the rebuilt 1.2 database
==========================================================

Release 1.2.1 adds ``CONTROL[1]`` (``sram_clock_on``) in the metal layers
only (specification, section 10.4). The edit touches some 90 nets, among
them the 19 scan-enable nets of the SRAM gates with up to 24 pins each, the
select and write data of the register decode, the reset qualifier, a
``test_mode`` net and the tie nets of 36 spare cells, against the five
two-pin nets of the rehearsal r18. It was therefore tried on the 1.2
database before the release run. The database was rebuilt by ``make finish``
at commit 37ef115 in the working build; its final DEF has sha256
2c345cd2...1702c2, equal to release 1.2's, and that hash is now committed
in ``eco/start_def.sha256``. Each trial of the stage took about 22 s.

1 The metal-only stage
======================

r18's stage destroyed the wire of every touched net and let the router
route it anew. The plan asks that a net which only gains or loses a pin
keeps its wire and gets only the new branch, and that the stage stops if
any other wire moves. The table below gives the trials that led to the
present stage, each on the full edit, in the order run.

====  ===========================================================  ============  ==========  =======
Try   Stage                                                        Kept wires    Other nets  Markers
                                                                   changed       moved
====  ===========================================================  ============  ==========  =======
1     trim the branch of each lost pin, by shapes that touch        29           1           0
      (36 of the trims failed: a via on a trunk kept the pin)
2     the same, each pin's shapes one node of the graph             29           2           0
3     no incremental global route                                   31           17          0
4     every other wire held as a special net                        30           0           0
5     kept paths written back after the global route                27           0           0
6     also hold the trimmed wires of nets that only lose a pin      n/a          n/a         stop
7     tie nets not held                                             0 (5 ties    0           0
                                                                    moved)
8     trim takes rings that the lost branch closed                  0            0           11
9     trim joins paths at points, as the router does                0            0           0
====  ===========================================================  ============  ==========  =======

Try 2 left two nets moved by the router to make way (``_081266_`` at
(71.3, 44.1) um and ``net816`` at (143.2, 162.2) um, each a few segments
shifted by one track). The router loads sound wires but may shift them to
make room, and a dont_touch on the other nets changed nothing, so try 4 marks every wire outside the edit special for the
detailed route and releases it afterwards. The incremental global route
still took parts off the kept wires (it says so for 12 to 15 nets), which
try 5 writes back from the trimmed paths before the detailed route. Try 6
stopped because the router found no way into pin B2 of
``spare_c1r4_ao22x1_r_9``: a held tie trunk of cluster c1r4 covered it. Try 8 removed the loop of wire that
the trim had left beside each junction, and the pin became reachable with
the trunk held, but the router's own check of the released wires then
reported an open and ten dead ends on ``spare_c1r3_tie_39``. The trim had
joined a via to a segment whose shapes overlapped by 5 nm, while the router
joins paths only where a point of one lies on the other. Try 9 builds the
trim's graph that way.

The stage that resulted (``flow/metal_eco.tcl`` with ``flow/eco_wires.tcl``
and the tools' wiring check) gives on the trial::

  eco-layout: the start DEF is release 1.2's, sha256 2c345cd2088123d7931c20425a3bafc84cafd55ae26d28af1bdabade0b1702c2
  metal_eco: _032425_: wire removed, one pin left
  metal_eco: _053089_: its whole wire led to the dropped pin, so it is routed anew
  metal_eco: 36 nets made, 51 nets keep their wires (24 of them gain a branch), 1 routed anew, 0 not trimmed and routed again whole
  metal_eco: 103330 wires held
  metal_eco: 0 router markers, 0 once every wire is released
  metal_eco: 0 other nets rerouted
  metal_eco: 0 branching wires lost kept paths
  metal_eco: 24 branching wires gained 385 paths
  metal_eco: 0 cells added, removed, moved or resized

``_032425_`` is revision bit 0's tie-low net, which keeps only its driver,
and ``_053089_`` is the two-pin register value term of
``answer_rdata_q[1]``, whose load moved behind the new inverter. The
flow's own timing of the touched nets gives the bit's D path 39.2 ps of
hold slack and the paths to the gates' test enables at least 249 ps of
setup slack.

2 Whole sign-off of the trial
=============================

``signoff run signoff/r2c_eco.toml`` on the trial (patched RTL of commit
5368d58) passed 30 checks and failed only ``record``, whose row was still
r18's: ``excepted_endpoints: 8344, recorded as 8340``. Frozen passed with 0
cells added, removed, moved or resized and 90 nets rerouted, and equiv and
rtl passed against the patched RTL. The figures equal release 1.2's: setup
+49.5 ps, hold +11.3 ps, power 105.46 mW, drop 1.53 % on VDD. Synthesis of
the patched copy gave 87,428 cells, which only the size and equiv checks
read. The own checks (``make eco-final-checks``) passed with every bad
input failing.

Sign-off's power check on the same workload with ``CONTROL`` written 0x3
(``+sram_clock_on=1``) gave 130.79 mW, of which 98.1 mW in the macros
against 73.2 mW with the bit at 0.

3 Not done here
===============

The stage was not tried with another choice of spare cells, and the OR
cells of the walker strip's banks were not moved to other clusters. The
drop was not analysed with the bit at 1.

.. ===========================================================================
.. r17_release.rst : release 1.2 run
.. ===========================================================================

========================================
r17: release 1.2 run, PASS at 105.5 mW
========================================

This run rebuilt the block from a fresh clone of commit bea2dd1 with an
empty build folder and judged it twice: ``make signoff
SIGNOFF_FLAGS=--record``, and then ``signoff run signoff/r2c.toml
--release`` on the same build after the recorded figures were committed. It
carries the changes of release 1.2: 40 spare clusters fixed before the
logic, the REVISION register with its kept tie pairs, every clock gate's test
enable on ``scan_en``, the core-reset window swept by the testbench, and the
row buffer assertion's reset qualifier. Its DEF is byte-identical to that of
trial sp2 (r16) and of the working build.

A first attempt of this run, on commit c54b94d, stopped when the build disk
filled during sign-off's DRC (errno 28 writing ``drc/window18.gds``). Old
build folders were removed and the run was made again from an empty build
folder.

1 What was run
==============

``make signoff SIGNOFF_FLAGS=--record`` took 58 minutes on 8 cores and
ended::

  check_floorplan: PASS
  SS core_clk: insertion 316.2 ps (limit 350), skew 67.0 ps over all sinks (limit 80), 31.8 ps over flops
  FF core_clk: insertion 179.2 ps (limit 350), skew 35.2 ps over all sinks (limit 80), 19.3 ps over flops
  check_spares: PASS
  check_views: PASS
  views-check-bad: PASS, the checks failed on every fault
  spares-check-bad: PASS, the check failed on every fault
  scan-capture-bad: PASS both bad netlists failed on the edited gate
  SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, levels, faults, record
  power-breakdown-bad: PASS, the breakdown fails on a truncated row (instances.tsv line 1000)
  own checks: PASS

The views check passes with its one waiver printed (``row_tvalid``'s hold in
the shift models, r16). The goals check holds ``power_mw`` at most 120.0 with
105.46 mW. The release run passed too (section 7).

2 Power
=======

Sign-off's power is 105.46 mW against 104.69 mW in r15 (+0.77 mW). The
table below splits it by class, from ``make power-breakdown`` on both runs.

=================  ========  ========  ========  ======================================
Class              r15 (mW)  r17 (mW)  Change    Cause
=================  ========  ========  ========  ======================================
SRAMs (Liberty)    21.67     21.67     0
Flops              15.37     15.47     +0.10     80 spare flops clocked by the tree
Clock tree         6.92      7.45      +0.53     leaves to the spare flops, larger tree
Combinational      8.71      8.88      +0.17     placement and repair of the new netlist
Hold buffers       0.53      0.50      -0.03
Fixed macro power  51.50     51.50     0
Total              104.69    105.46    +0.77
=================  ========  ========  ========  ======================================

Every logic cell now has a unit. Cells that synthesis or the layout flow
named apart from the RTL are traced forward to the flops, SRAM pins and
output ports they reach and split over the units of those endpoints. The
table below gives both runs in that form (r15 from the same script on r15's
sign-off results).

=====================  ========  ========
Unit                   r15 (mW)  r17 (mW)
=====================  ========  ========
Walkers (four)         12.57     12.86
u_ingest               7.71      7.74
u_colbuf               3.90      4.06
u_colbuild             2.86      2.91
u_walk_ctrl            1.34      1.39
u_drain                1.33      1.34
u_rowbuf               1.21      1.21
u_ahb                  0.54      0.56
Spare cells            --        0.17
u_schema               0.06      0.06
Other                  0.01      0.01
Logic total            31.52     32.29
=====================  ========  ========

The rows add to the logic total (32.290 mW, 1.2e-13 mW apart). Of it,
2.68 mW comes from cells that reach more than one unit and is split by the
endpoints reached. The SRAM rows (21.67 mW) rest on the kit's Liberty and
are an estimate.

3 Timing, clocks and layout
===========================

The table below sets r17 against r15. Slacks are sign-off's, W1 and W2 the
own routed timing report's at SS, clock figures the own clock report's on
extracted wires, hold buffers the own count.

==================================  =====================  =====================
Figure                              r15                    r17
==================================  =====================  =====================
Setup, func SS / TT / FF            +63.9 / +216.8 /       +49.5 / +232.0 /
                                    +295.2 ps              +306.6 ps
Hold, func SS / TT / FF             +39.6 / +22.7 /        +36.4 / +18.8 /
                                    +14.0 ps               +11.3 ps
Setup, shift SS / TT / FF           +106.2 / +254.7 /      +144.2 / +287.5 /
                                    +337.6 ps              +367.6 ps
Hold, shift SS / TT / FF            +39.6 / +22.7 /        +36.4 / +18.8 /
                                    +14.0 ps               +11.3 ps
W1, W2 at SS                        +75.2, +61.7 ps        +65.7, +31.7 ps
Insertion, skew at SS               319.6, 55.0 ps         316.2, 67.0 ps
Insertion, skew at FF               191.4, 28.3 ps         179.2, 35.2 ps
Row banks after their walkers       16.4 to 44.6 ps (SS),  18.1 to 31.1 ps (SS),
                                    1.3 to 19.3 ps (FF)    2.3 to 11.7 ps (FF)
Static drop, VSS / VDD              1.38 / 1.32 %          1.21 / 1.53 %
Cells after synthesis (sign-off)    86,927                 88,350
Placed cells, cell area             99,808, 16,443 um2     102,234, 16,581 um2
Spare cells, ties, area             --                     900, 150, 110.1 um2
Farthest logic cell from a cluster  --                     28.0 um
Utilization, starting / final       52.1 / 53.2 %          52.5 / 53.4 %
Hold buffers, scan / SRAM / other   331 / 468 / 2,435      504 / 468 / 2,191
Vt, logic cells RVT / LVT           89,839 / 5,740         87,823 / 9,953
Vt, clock tree (all LVT)            995                    1,295
Vt, hold buffers, ECO cells (RVT)   2,975, 259             2,779, 384
SLVT instances                      0                      0
Clock gates on ``scan_en``          0 of 120               120 of 120
==================================  =====================  =====================

W2 lost 30 ps. The worst W2 path runs from walker 3's level register to row
bank 7's address, through the walker strip, where five small spare clusters
now stand. A trial without spares gave +44.7 ps (r16), so the clusters take
part of the slack and placement noise the rest; W2 keeps +31.7 ps on the own
report and +49.5 ps in sign-off. The logic's LVT share rose from 6.0 to
10.2 % of its cells, as the flow's repair chose them; no cell is SLVT.
The spare flops add 80 sinks to the tree, and the skew over all sinks rose
to 67.0 ps at SS, within the 80 ps limit.

4 Scan, spares and revision bits
================================

The own checks gave, on the final database::

  check_floorplan: utilization 52.5%, core 189.65 x 285.12 um, 19 macros, chains 3153 3154 3154 3153 3154 3154 3154 98, 120 of 120 clock gates on scan_en
  scan-flush: PASS 22174 of 22174 scan flops on 8 chains (3153/3154/3154/3153/3154/3154/3154/98), 28290 bits compared, 0 mismatches, 0 unknown, 0 faults, 5 s
  scan-capture: PASS 22174 flops, 22090 compared (14162 captured, 7928 held), 0 mismatches, 0 unknown, 84 not compared (D unknown), 0 faults, 39 s
  check_spares: 40 clusters, 820 spare gates and 80 flops with 150 ties, 110.1 um2 (6_final.odb)
  check_spares: 101184 placed logic cells, farthest 28.0 um from a cluster (rebuffer10999 at (35.6, 215.9), nearest cluster c1r5), limit 30 um
  check_spares: 8 of 8 metal revision pairs whole, metal revision 0x00

In the capture cycle 49 of the 64 staging gates and 32 of the 37 other
register gates were closed. 48 and 22 of them have a flop whose D differs
from its loaded value, so a gate stuck open would show there. 15 staging and
5 register gates were open. The 84 flops not compared are walker registers
whose D comes from the row buffer's SRAM read port, which the macro model
leaves unknown. The 19 SRAM gates clock macros, not flops, so the test reads
their enables (13 open, 6 closed) and traces their test enable to
``scan_en`` in the netlist, but cannot observe them. With one closed gate's
test enable moved to ``test_mode``, the test fails on exactly that gate.

5 Testbench and tests against 1.1
=================================

The testbench and its cases are no longer locked. ``git diff --stat 8ed5f1d
-- tb tests`` gives the files below, each with the reason it changed. Every
run and check of 1.1's bench stands; the new checks are added beside them.

=============================================  ====================================================
File                                           Why it changed
=============================================  ====================================================
``tb/pending``                                 removed: nothing in the bench is open
``tb/r2c_tb.sv``                               REVISION read field by field at power-up, after
                                               each reset and in a core reset; refused writes to
                                               it; unused-address probes moved to 0x028 and 0x02C;
                                               the core-reset window sweep added to
                                               ``test=core_reset``
``tb/run.sh``                                  tie and buffer cell models of the revision bits;
                                               a run fails on the simulator's exit status, so a
                                               failed RTL assertion counts in four-state runs
``tests/cases/check_spares_bad.tcl``,          bad inputs of the spare check: a removed spare,
``tests/cases/check_pairs_bad.tcl``            a moved cluster, two broken revision pairs
``tests/proofs/ahb_changed.sby``, ``run.sh``,    the proofs read the revision bit module and the
``tie_cells.sv``                               tie cell models
``tests/proofs/desc_path.sv``                  the schema store's port is ``scan_en``
``tests/proofs/README.rst``                    the mutant numbers of the 1.2 draw
``tests/scan/scan_capture_tb.sv``,             the scan capture test and its bad netlist
``make_bad_capture_netlist.py``
``tests/unit/ahb.f``, ``ahb_tb.sv``,           the AHB unit bench reads REVISION, expects ERROR on
``models/tie_cells.sv``                        its write and probes 0x02C as unused
``tests/unit/r2c_col_tb.sv``,                  the units' clock-gate port is ``scan_en``; the row
``r2c_ingest_tb.sv``, ``r2c_rowbuf_tb.sv``,    buffer's reset input for its assertion
``walk_ctrl_tb.sv``, ``walker_tb.sv``,
``wrappers_tb.sv``
=============================================  ====================================================

::

  tb/pending                             |   1 -
  tb/r2c_tb.sv                           | 381 ++++++++++++++++++++++++++++++++-
  tb/run.sh                              |  31 ++-
  tests/cases/check_pairs_bad.tcl        |  39 ++++
  tests/cases/check_spares_bad.tcl       |  33 +++
  tests/proofs/README.rst                |   5 +-
  tests/proofs/ahb_changed.sby           |   6 +-
  tests/proofs/desc_path.sv              |   2 +-
  tests/proofs/run.sh                    |   2 +-
  tests/proofs/tie_cells.sv              |  28 +++
  tests/scan/make_bad_capture_netlist.py |  42 ++++
  tests/scan/scan_capture_tb.sv          | 159 ++++++++++++++
  tests/unit/ahb.f                       |   2 +
  tests/unit/ahb_tb.sv                   |   5 +-
  tests/unit/models/tie_cells.sv         |  28 +++
  tests/unit/r2c_col_tb.sv               |   6 +-
  tests/unit/r2c_ingest_tb.sv            |   2 +-
  tests/unit/r2c_rowbuf_tb.sv            |   3 +-
  tests/unit/walk_ctrl_tb.sv             |   2 +-
  tests/unit/walker_tb.sv                |   2 +-
  tests/unit/wrappers_tb.sv              |  16 +-
  21 files changed, 760 insertions(+), 35 deletions(-)

Sign-off's bench check runs the twelve runs of design.json (16 items), the
window sweep inside ``test=core_reset``, since sign-off takes at most twelve
bench runs. Coverage is 99.9 % of lines and 98.6 % of branches, as in 1.1;
the mutant check catches 28 of 30 (27 in 1.1) and 20 of 20 in control
logic. Its two survivors are 1.1's mutants 18 and 27 under new numbers, and
their proofs pass on the 1.2 RTL (``make proofs``). ``make
bench-random-start`` passes every run from random start states 5, 6 and 7,
and the 1.1 form of ``read_write_apart`` fails it.

6 Not checked or not kept
=========================

* The SRAM power rests on the kit's Liberty (section 2).
* The scan capture test observes register gates in one state per pattern,
  and the SRAM gates only through their netlist trace.
* The views check waives ``row_tvalid``'s hold in the two shift models
  (2.4 to 5.9 ps above the block's, cautious side; r16).
* The window sweep runs without cell delays, so a fall within the setup time
  of edge N - 2 is not tried; gate-level simulation of it was not run apart
  from sign-off's gatesim check.
* The ingest unit bench still fails its six hand-over rate runs (review R12).

7 Release run
=============

``signoff run signoff/r2c.toml --release`` on commit 9528752, which adds the
recorded figures, on the build of section 1, took 45 minutes on 8 cores and
ended::

  SIGNOFF PASS r2c: 30 passed; not applicable: frozen, antenna, levels, faults

The record check, run here only, holds the figures of section 1 to the
committed ``runs/signoff.csv``. The release run writes into the same
sign-off folder as the first, so the first run's report was read before it
started.

======================================
r13: closing and release 1.0 run, PASS
======================================

This run rebuilt the block from a fresh clone with an empty build folder
and judged it twice: a whole ``make signoff`` with ``--record``, and then
``signoff run signoff/r2c.toml --release`` on the same build with the
recorded figures committed. It carries the changes of r12 (scan chains
reordered by clock leaf, the schema SRAM's grid), the outline frozen in the
flow settings, the hand-off views with their read-back check, the test
cases and views held equal to a fresh build, and the bench checks and
proofs for r11's mutant survivors. The RTL is the frozen one (94,402 cells
after synthesis).

1 What was run
==============

The clone was made at commit e35e814 and brought forward by fast-forward
pulls to a054baa before the recorded run, and to 8670fdc (the recorded
figures) before the release run. Between them only build scripts, the
locked limits and ``runs/signoff.csv`` changed, and no flow stage was
redone: the layout of the first call is the one judged. Its DEF is
byte-identical to that of trial layout s2 (r12), and so are the views.

* The first call, with ``--record --release``, rebuilt synthesis to GDS,
  the views and the own checks, and then stopped at the sign-off command,
  which refuses the two flags together (``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``). A call
  before it had stopped at the cases target, which did not make its build
  folder (fixed in e35e814). A later call found the first stage's stamp
  missing and redid the flow once, to the same layout (fixed in 46b8ac7).
* The next recorded run failed only the lock check, since the limits file
  in ``signoff/`` lacked the frozen outline's goal. It was stopped, the
  locked file was copied unchanged (a054baa), and the run made again.
* ``make signoff SIGNOFF_FLAGS=--record`` (41 minutes, on 8 cores) ended::

    check_views: PASS
    views-check-bad: PASS, the checks failed on every fault
    own checks: PASS
    SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, levels, faults, record

* ``signoff run signoff/r2c.toml --release`` (32 minutes, on 8 cores,
  with the release bars applied and the figures compared with the record,
  every one of the 17 within 2 %) ended::

    SIGNOFF PASS r2c: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=135.37 period_ns=1.111 setup_slack_ns=0.044265 hold_slack_ns=0.014947

The floorplan check passed on the layout and, run by hand with the bad
case ``tests/cases/check_floorplan_bad.tcl`` on r10's placed database (same outline)
(``R2C_CASE=tests/cases/check_floorplan_bad.tcl make check-floorplan``),
failed on the frozen outline as on its other faults::

  check_floorplan: FAIL die 0.000 0.000 199.968 289.440, frozen outline 0.000 0.000 193.968 289.440
  check_floorplan: FAIL setting DIE_AREA is '0 0 199.968 289.440', frozen outline 0.000 0.000 193.968 289.440

2 Results against r10
=====================

The table below compares the final database with r10 (whose figures r11
repeated). Slacks, power and drop are the sign-off run's; the rest come from
the own checks on extracted wires.

==========================================  ======================  ======================
Figure                                      r10                     r13
==========================================  ======================  ======================
Setup, func at SS, TT, FF (ps)              +48.5, +213.2, +299.7   +44.3, +230.4, +311.6
Setup, shift at SS, TT, FF (ps)             +95.3, +245.3, +329.4   +133.0, +278.2, +359.7
Hold, func and shift at SS, TT, FF (ps)     +41.8, +23.4, +14.9     +40.0, +23.1, +14.9
W1, W2 at SS (ps)                           +80.2, +50.8            +74.8, +51.8
Hold buffers on scan links                  4,498                   211
Hold buffers on SRAM inputs                 595                     516
Hold buffers on functional paths            2,221                   1,973
Hold buffers, total (area)                  7,314 (561 um2)         2,700 (222 um2)
Cells (without fill and taps)               111,173                 106,895
Cell area                                   17,224 um2              16,874 um2
Utilization, first placement and final      53.3 %, 54.6 %          53.3 %, 54.0 %
Power, func at TT on the workload           135.7 mW                135.4 mW
Static drop, VSS and VDD                    2.82 %, 2.13 %          1.30 %, 1.35 %
core_clk insertion, skew at SS              296.6 ps, 29.8 ps       280.6 ps, 26.5 ps
core_clk insertion, skew at FF              188.9 ps, 26.0 ps       169.7 ps, 17.9 ps
Row banks after their walkers, SS           +6.3 to +16.9 ps        +5.7 to +11.3 ps
Row banks after their walkers, FF           +3.0 to +18.1 ps        +2.1 to +9.7 ps
Vt mix (logic cells)                        RVT 87.5 %, LVT 12.5 %  RVT 90.4 %, LVT 9.6 %
SLVT instances                              0                       0
Global-route overflow, router markers       0, 0                    0, 0
Mutants caught, all and control             26 of 30, 19 of 20      27 of 30, 20 of 20
Line and branch coverage                    99.8 %, 98.1 %          99.9 %, 98.6 %
==========================================  ======================  ======================

Sign-off's worst setup path at SS is now the 32-bit ``ROWS`` counter
(``u_ahb.rows_q[0]`` to ``u_ahb.rows_q[31]``, +44.3 ps), and its worst hold
at FF a scan link inside the column builder (``u_colbuild.slot[88]`` to
``slot[87]``'s SI, +14.9 ps). Sign-off lists mutants 18, 27 and 31 as
survivors; ``tests/proofs`` proves that none of them changes an output.

The routed layout is in ``r13_routed.png``. The drop map of this run is
equal to r12's ``r12_drop_s2.png``.

3 Not checked or left open
==========================

* Sign-off's DRC deck ran on 116 of the die's 580 windows, drawn by seed;
  the router reported no marker on any wire.
* The power and drop figures and the clock arrivals at the SRAM pins rest
  on the SRAMs' typical-only models and are estimates.
* The ingest unit bench's six hand-over rate runs still fail as listed.

.. ===========================================================================
.. r21_drifting_phase_bench.rst : release 1.2.1 signed off with the new bench
.. ===========================================================================

=====================================================================
r21: release 1.2.1 signed off again with the drifting-phase testbench
=====================================================================

The testbench ran ``hclk`` at exactly twice the ``core_clk`` period, so the
phase between the two asynchronous clocks never moved within a run. At
1,000 ps the phase drifts, and ``test=core_reset`` failed on release 1.2.1's
unchanged RTL with ten errors: nine "hclk and core_clk edges are too close
to tell the first access answered OKAY" and one "CONTROL write ends in ERROR
with core_rst_n falling -185 ps from edge N-2, yet the waiting beat was
taken" (design review G2). The bench was changed in commit ff6ef00, 1.2.1's
bench patch rebased in 4b1589f, and the window stated in the interface
(section 6.1) in 52b8631.

1 What changed in the bench
===========================

``hclk`` runs at 2.224 ns, so its phase against ``core_clk`` moves by 2 ps
a cycle at 1.111 ns and by 224 ps at 1.000 ns, and every run checks that its
``hclk`` edges met all 16 phase bins of ``core_clk``. With the old exact
2.222 ns at 1.111 ns that check fails ("hclk met core_clk in 1 of 16 phase
bins only" on batch16 and core_reset). Near edges are decided from the
simulated order, and within 25 ps of an edge of the receiving clock either
count and either answer are taken, held to the access's effect. The core
reset sweep across the answer window alternates references without a reset
and tries at chosen phases and judges each try against both neighbours.

The -185 ps case is a fault of the bench. A text trace of the ports and the
handshake (the simulator's waveform dump fails on this bench) gives, in ps:
address phase at hclk 79,598,064, handshake start 79,600,286, acknowledge and
``row_tready`` up at core edge 79,603,500, the waiting beat taken at
79,604,500, ``core_rst_n`` falling at 79,604,545 and edge N-2 at 79,604,730,
the same edge as in the try's reference. The ERROR is the interface's answer
(section 5.3), and the write took effect in the cycle before the fall, which
the same section allows, so the beat was taken by the stream's handshake. The
check now fails only a beat taken outside the span from the ``row_tready``
rise to the fall. The new phases also found a second bench fault: a beat set
7 ps before a ``core_clk`` edge reached the port after it, yet was counted as
taken, so a row lost a beat and was discarded (R7 core reset in beat 2 of a
column block, at 1.000 ns). Such a beat now waits for that edge.

2 Runs
======

Commit 52b8631 was cloned into a fresh folder next to the lock, with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there in
99 minutes at 8 threads, beside a CI run. The start DEF and the final ECO
DEF are those of run r20::

  eco-layout: the start DEF is release 1.2's, sha256 2c345cd2088123d7931c20425a3bafc84cafd55ae26d28af1bdabade0b1702c2
  final ECO DEF sha256 d0ff2f7340f2a03037795d137649d36bebfc35467b6adaf34c41418c2bcad266 (r20's build: the same)
  PASS  bench        16 of 16 items passed, 1440 s
  PASS  coverage     3 of 3 items passed, 1804 s
  PASS  gatesim      24 of 24 items passed, 3133 s
  PASS  mutants      2 of 2 items passed, 3328 s
  SIGNOFF PASS r2c_eco: 30 passed; not applicable: antenna, levels, faults, record
  own checks: PASS

Release 1.2's bench and gate-level simulation with the new bench ran as
``signoff run signoff/r2c.toml --only design,bench,gatesim`` on the working
build of 1.2 (final DEF sha256 2c345cd2...1702c2)::

  PASS  bench        16 of 16 items passed, 433 s
  PASS  gatesim      24 of 24 items passed, 2100 s

At 1,000 ns ``signoff run signoff/r2c_1g.toml --only lock,design,bench`` on
the grade's copy passes, as it does in CI.

3 Figures before and after
==========================

The table below sets the bench figures of r20 against those of r21 and of
the grade's copy at 1.000 ns.

=====================================  ================  ================  ================
Figure                                 r20 (1.111 ns)    r21 (1.111 ns)    copy at 1.000 ns
=====================================  ================  ================  ================
Runs passing                           12 of 12          12 of 12          12 of 12
core_reset at 1.000 ns                 10 errors         --                pass
Rate, reads per row                    4.0, 8            4.0, 8            4.0, 8
Window, last ERROR / first OKAY (ps)   -3 / 3, each      -3 / 3, each      -3 / 3; descriptor
                                       kind              kind              first OKAY 11
Lines, branches (1.2.1)                99.9 %, 98.8 %    99.9 %, 98.8 %    not run
Lines, branches (1.2)                  99.9 %, 98.6 %    99.9 %, 98.6 %    not run
Mutants all, control                   28/30, 20/20      28/30, 20/20      not run
Simulated time of core_reset           155 us            303 us            317 us
Simulation, 12 runs together           7.1 s             8.0 s             19 s wall, shared
Power on the workload                  105.46 mW         105.44 mW         --
=====================================  ================  ================  ================

At 1.000 ns the sweeps found, per kind, 9, 7, 7 and 15 tries taken either
way, and the descriptor write's neighbouring references disagreed on edge N
for 81 of 275 tries, so its tries are judged by the bracket of both edges
more often. The workload's activity moved with ``hclk``, which is why power
changed by 0.02 mW.

4 Not run or open
=================

No ``--release`` run was made on the recorded figures. The unit benches and
the four-state simulator at 1.000 ns were not run. The widening of edge
N - 2 for a try whose handshake starts within 25 ps of a ``core_clk`` edge
is the bench's own judgement, listed in the README. CI ran on a clean clone
of 52b8631 with an empty HOME and passed its 11 steps in 59 minutes on four
cores beside this run.

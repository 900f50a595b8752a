.. ===========================================================================
.. r35_release_run_signed_off.rst : release run of 1.5, 1.6 and 1.7 passed
.. ===========================================================================

=======================================================
r35: release run with the sign-off runs in turn, passed
=======================================================

Run r35 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 1bec318 with an empty build folder and an empty HOME, started at
07:30:45 with the machine to itself. It is the first run of the schedule of
commit 63da9ba, in which the three sign-off runs follow one another with
eleven jobs on cores 0 to 10, and it is the first release run since the
extra bench's fifth run (commit ca5b4aa). It ended at 10:40:16 (3 h 9 min)
with::

  release 1.7: own checks PASS; SIGNOFF PASS r2c_compact: 29 passed; not applicable: lock, antenna, levels, faults, record
  release 1.6: own checks PASS; SIGNOFF PASS r2c_1g: 29 passed; not applicable: lock, antenna, levels, faults, record
  release 1.5: own checks PASS; SIGNOFF PASS r2c: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  releases: PASS

1 Layouts and own checks
========================

Synthesis and the three layouts ended at 07:45:49 with run r32's final
DEFs, byte for byte::

  9f7a42dba6cb641877387899910ce4692dfcbb2f680b688811a735092ca8dc63  build/flow/.../6_final.def
  5246f36ab12ad191411f16b83e2e38c53eef63b331293e621c42654ebc294bea  build/grade/flow/.../6_final.def
  e82183854fa9eb5feb6b3b43d90a6a29e0b1a02a729d33c0d0dd8cee640d1094  build/compact/flow/.../6_final.def

The views built from them equal the committed ones in ``views/``,
``views/release_1.6/`` and ``views/release_1.7/`` file for file. The own
checks of the three releases ran on cores 8 to 14 beside the first sign-off
run and passed, each bad input failing its check, ``reset-paths``
included::

  compact-reset-paths: PASS SS func on extracted wires, clear arcs followed
  compact-reset-paths-bad: PASS the bad input failed its check
  compact-final-checks: PASS
  grade-final-checks: PASS
  base-final-checks: PASS

2 Sign-off runs and memory
==========================

The table below gives each sign-off run's span and the largest used memory
that a sampler read every 30 s in that span. The power checks of a release
ran beside the next sign-off run, on cores 11 to 14.

=======  ====================  ========  ===========  ==============================
Release  Span                  Last      Used memory  Beside it
                                         check        (largest)
=======  ====================  ========  ===========  ==============================
1.7      07:45:50 to 08:38:57  3,184 s   24.9 GB      the three releases' own checks
1.6      08:39:13 to 09:31:56  3,162 s   28.1 GB      1.7's power checks
1.5      09:32:10 to 10:19:10  2,958 s   23.1 GB      1.6's power checks
=======  ====================  ========  ===========  ==============================

1.5's power checks then ran alone to 10:40 (11.9 GB). Run r34's three runs
side by side had reached the machine's 48 GB, so one run at a time with
eleven jobs leaves about 20 GB free at its worst point.

Every check that applies passed in each run, among them the bench's twelve
runs, coverage (100 % of lines and 98.9 % of branches, 99.9 and 98.8 % by
the design's own bench), mutants (28 of 30 and 20 of 20, survivors 19 and
28), equivalence, gate-level simulation, crossings, DRC and LVS. The
extra bench's five runs, the fifth included, ran in coverage and mutants.
Each run's ``--record`` wrote its configuration's 23 figures into
``runs/signoff.csv``, so the ``r2c_1g`` and ``r2c_compact`` rows of run r31
are replaced, and the ``r2c`` rows equal run r34's.

The lock check was not applicable in any of the three runs, because the
clone stood apart from the locked copy that the check compares with. In the
working checkout at the same commit, ``signoff run signoff/NAME.toml --only
lock`` passed for ``r2c``, ``r2c_1g`` and ``r2c_compact`` (3 of 3 items
each). Release 1.5's ``frozen`` is not applicable, as its configuration
freezes nothing. The release bars (``--release``) were not run.

3 Figures
=========

The table below gives the sign-off figures of this run. They equal run
r32's and r34's wherever those runs measured them.

=====================================  ==================  ==================  ==================
Figure                                 1.5                 1.6                 1.7
=====================================  ==================  ==================  ==================
Sign-off                               PASS, 28 checks     PASS, 29 checks     PASS, 29 checks
Setup (worst, func SS)                 +62.3 ps            +28.8 ps            +66.7 ps
Hold (worst, func FF)                  +12.5 ps            +13.1 ps            +12.7 ps
Power on the workload (estimate)       105.08 mW           115.71 mW           104.40 mW
Power with ``sram_clock_on`` at 1      130.34 mW           143.79 mW           129.61 mW
Drop, VDD and VSS (estimate)           1.43, 1.15 %        1.50, 1.70 %        1.30, 1.27 %
core_clk insertion, SS and FF          302.4, 194.5 ps     336.1, 197.8 ps     321.4, 196.9 ps
core_clk skew, SS and FF               39.8, 35.7 ps       66.5, 36.6 ps       54.2, 36.4 ps
=====================================  ==================  ==================  ==================

The worst setup path of 1.5 runs from walk control to row bank 0's
address, that of 1.6 from ``row_tvalid`` to an ingest staging register and
that of 1.7 from ``col_tready`` into the drain. The worst hold of 1.5 lies
on an ingest write into row bank 5, that of 1.6 on a scan link in walker 2
and that of 1.7 on a scan link in the drain.

4 Not run here
==============

The release bars were not run, and the lock check ran apart from the
release run (section 2).

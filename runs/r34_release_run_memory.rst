.. ===========================================================================
.. r34_release_run_memory.rst : release run out of memory, 1.7 signed alone
.. ===========================================================================

=====================================================================
r34: release run out of memory, and release 1.7's first sign-off run
=====================================================================

Run r34 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 25f3392 with an empty build folder and an empty HOME, started at
14:02 on the machine's 15 cores, with the three sign-off runs side by side
(four jobs each on five cores). The machine ran out of memory 2 h 13 min
into those runs, and the kernel killed the sign-off runs of 1.6 and 1.7.
Release 1.5's run went on and passed. Release 1.7's sign-off was then run
on its own on the same build.

1 Layouts and own checks
========================

The layouts ended at 14:25 (23 minutes) with the final DEFs of run r32::

  9f7a42dba6cb641877387899910ce4692dfcbb2f680b688811a735092ca8dc63  flow/.../6_final.def
  5246f36ab12ad191411f16b83e2e38c53eef63b331293e621c42654ebc294bea  grade/flow/.../6_final.def
  e82183854fa9eb5feb6b3b43d90a6a29e0b1a02a729d33c0d0dd8cee640d1094  compact/flow/.../6_final.def

Every own check of the three releases passed, each bad input failing its
check (``base-final-checks: PASS``, ``grade-final-checks: PASS``,
``compact-final-checks: PASS``), with the figures of runs r32 and r33,
``reset-paths`` included.

2 Out of memory
===============

The three sign-off runs started at 14:26. A sampler of the used memory
every 30 s read 40 to 45 GB from 16:35 and 48.0 of the 48 GB at 16:39:30,
and the kernel then killed two sign-off processes::

  Out of memory: Killed process 19033 (python3) ... anon-rss:8879744kB   (r2c_1g, release 1.6)
  Out of memory: Killed process 19034 (python3) ... anon-rss:8742964kB   (r2c_compact, release 1.7)

Both logs end in ``Killed``, 1.6's after 18 passed groups (the last,
``corners``, at 6,355 s) and 1.7's after 20 (``coverage``, 8,021 s). At that
time each of the three runs was in its timing checks, which start one timer
per mode and corner with 2.5 to 2.7 GB each, beside its own process of 7 to
8.9 GB. Three runs at up to four jobs each need more than the machine has
at such a point. Release 1.7's run alone later held up to 10.9 GB in its
own process, and one job of its routing check 7.8 GB. The timers of the
killed runs kept running without their parent and were stopped by their
process ids. Run r33's three lanes had
reached 44.0 GB before they were stopped, earlier in their checks.

Release 1.5's run, alone from then on, passed at 10,804 s (3 h 0 min)::

  PASS  drc          3 of 3 items passed, 10668 s
  PASS  mutants      2 of 2 items passed, 10804 s
  SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal run r32's (setup +62.3 ps, hold +12.5 ps, 105.08 mW),
and its ``--record`` wrote the 23 figures of ``r2c`` into
``runs/signoff.csv``. The lanes then ran each release's power checks.
Those of 1.5 passed (``base-power: PASS``, 130.34 mW with
``sram_clock_on`` at 1). Those of 1.6 failed, since its power breakdown reads
the killed run's report, which was never written; its power with
``sram_clock_on`` at 1 was measured (143.79 mW). Those of 1.7 passed
(``compact-power: PASS``). The run ended with::

  release 1.7: own checks PASS; SIGNOFF no verdict
  release 1.6: own checks FAIL; SIGNOFF no verdict
  release 1.5: own checks PASS; SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, levels, faults, record
  releases: FAIL

The "own checks FAIL" of 1.6 is its power breakdown, and every own check
of its final database passed.

3 Release 1.7 alone
===================

To give release 1.7's layout a sign-off result, its configuration was run
on the same build, apart from ``make signoff``, from 16:49 with six jobs on
cores 5 to 14 and its own output folder, without ``--record``::

  taskset -c 5-14 signoff run signoff/r2c_compact.toml -j 6 --out build/signoff/r2c_compact_alone

It shared the machine with the rest of release 1.5's run and with the power
checks until 17:52. It ended at 18:45 (6,915 s) and failed the record
only::

  FAIL  record       22 of 25 items passed, 0 s
        fail excepted_endpoints: 7488, recorded as 8128 (within 0.02)
        fail setup_slack_ns: 0.066671, recorded as 0.039955 (within 0.0222)
        fail wire_length_um: 9.0995e+05, recorded as 9.4983e+05 (within 1.9e+04)
  SIGNOFF FAIL r2c_compact (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

A run without ``--record`` compares its figures with ``runs/signoff.csv``,
whose ``r2c_compact`` rows are those of run r31, on 1.7's withdrawn layout.
Every other check passed: setup +66.7 ps and hold +12.7 ps over every
corner and mode, 0 DRC markers, coverage 99.9 % of lines and 98.8 % of
branches, mutants 28 of 30 and 20 of 20. The flow's timer on this run's SS
parasitics gives +65.7 ps of setup, W1 +97.0 ps and W2 +83.2 ps, and the
hold buffer closest to the setup limit at +65.7 ps (``hold19042``, on the
drain's path from ``col_tready``). The mean arrival of ``core_clk`` at the
port registers is 277.4, 207.9 and 169.8 ps at SS, TT and FF.

4 Change
========

Commit 63da9ba runs the three sign-off runs one after another, each with
eleven jobs on cores 0 to 10, in the order 1.7, 1.6, 1.5. The power checks
of a release start when its run ends and run on cores 11 to 14 beside the
next run. One run at a time needs its own process (9 to 11 GB) and the
memory of at most eleven jobs. In run r31 a whole sign-off run with
twelve jobs took 55 to 60 minutes. Release 1.5's run of run r33, alone with twelve jobs, had passed
``power`` at 3,619 s, against 5,638 s here and 4,672 s in 1.7's run with
six jobs (6,915 s in all). The three in turn are therefore expected to take
3 to 4 hours after the layouts, which fits a working session only if the
run starts at its beginning. That schedule has not run yet.

5 Figures
=========

The table below gives the figures of this run that are new on the r32
layouts. The rest are run r32's and r33's.

=====================================  ==================  ==================  ==================
Figure                                 1.5                 1.6                 1.7
=====================================  ==================  ==================  ==================
Sign-off                               PASS, 29 checks     killed              record fails only
Setup, hold (sign-off, worst)          +62.3, +12.5 ps     not reached         +66.7, +12.7 ps
Power on the workload (estimate)       105.08 mW           not reached         104.40 mW
Power with ``sram_clock_on`` at 1      130.34 mW           143.79 mW           129.61 mW
Worst drop (estimate)                  1.43 %              not reached         1.30 % (VDD)
=====================================  ==================  ==================  ==================

CI on a clean clone of eaaf0af, with an empty HOME, passed 10 of 10 steps
in 2,033 s with the machine to itself, its bench lane taking 2,029 s on
ten cores.

Release 1.7's power and drop come from its power checks in the release run
(``signoff run signoff/r2c_compact.toml --only power,ir``): 104.40 mW, 73.08
mW of it in the macros, and 1.30 % on VDD and 1.27 % on VSS.

6 Not run here
==============

No ``make signoff`` has yet ended with every release passing, so the three
releases are not signed off. Not reached in r34: the sign-off run of 1.6
(its last pass is run r32's, on the same final DEF) and its power
breakdown. Release 1.7's run of section 3 is not part of ``make signoff``,
and its record failed. ``runs/signoff.csv`` now holds the ``r2c`` figures
of 1.5's run here; its ``r2c_1g`` and ``r2c_compact`` rows are still run
r31's. The serial schedule of commit 63da9ba has not run. The release bars
were not run.

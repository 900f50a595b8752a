.. ===========================================================================
.. r30_release_run.rst : one clean release run of 1.2.1, 1.3 and 1.4
.. ===========================================================================

==============================================================
r30: releases 1.2.1, 1.3 and 1.4 signed off in one clean run
==============================================================

Run r29 ended ``releases: FAIL`` on a fault of one of release 1.4's own
checks, which commit 06cc4a8 corrected and which then passed on r29's
database when run alone. This run makes the whole release run again with
the corrected check. ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh
clone of commit 86617d9 next to the lock, with an empty build folder, on
the machine's 15 cores, from 06:17 to 08:15 (118.1 minutes), with no other
run beside it. The two layout streams took 9 and 13 minutes, 1.2.1's
metal-only change 5 more, and the three sign-off runs 37, 33 and 30
minutes one after another on all 15 cores with 12 jobs. The own checks
and power checks ran beside them on cores 8 to 14. Memory was not logged
in this run.

1 Start and final databases
===========================

Release 1.2 was rebuilt and its final DEF matched the hash of
``eco/start_def.sha256`` in each of the three places that read it::

  grade-start: the DEF is release 1.2's, sha256 2c345cd2088123d7931c20425a3bafc84cafd55ae26d28af1bdabade0b1702c2
  compact-start: the DEF is release 1.2's, sha256 2c345cd2088123d7931c20425a3bafc84cafd55ae26d28af1bdabade0b1702c2
  eco-layout: the start DEF is release 1.2's, sha256 2c345cd2088123d7931c20425a3bafc84cafd55ae26d28af1bdabade0b1702c2

The table below gives the final DEF of each release against the runs that
built it before.

========  ==========================  ===========================
Release   Final DEF sha256            Equal to
========  ==========================  ===========================
1.2.1     d0ff2f73...c2bcad266        r20 (and r21, r26, r29)
1.3       99369df6...0f0003468        r26 (and r29)
1.4       cd5194f3...2e9c0f58         r29 (and r28's working build)
========  ==========================  ===========================

2 Verdicts
==========

The run printed the lines below, one block per release and one overall
verdict::

  release 1.4: own checks PASS; SIGNOFF PASS r2c_compact: 30 passed; not applicable: antenna, levels, faults, record
    SS core_clk: insertion 332.7 ps (limit 350), skew 49.7 ps over all sinks (limit 80), 28.6 ps over flops
    FF core_clk: insertion 200.2 ps (limit 350), skew 29.4 ps over all sinks (limit 80), 26.7 ps over flops
    compact-final-checks: PASS
    sram_clock_on at 0: power 104.97 mW, 73.17 mW in the macros
    sram_clock_on at 1: power 130.26 mW, 98.13 mW in the macros
  release 1.3: own checks PASS; SIGNOFF PASS r2c_1g: 30 passed; not applicable: antenna, levels, faults, record
    SS core_clk: insertion 329.3 ps (limit 350), skew 60.1 ps over all sinks (limit 80), 31.8 ps over flops
    FF core_clk: insertion 198.0 ps (limit 350), skew 30.7 ps over all sinks (limit 80), 17.4 ps over flops
    grade-final-checks: PASS
    power with sram_clock_on at 1: 144.53 mW
  release 1.2.1: own checks PASS; SIGNOFF PASS r2c_eco: 30 passed; not applicable: antenna, levels, faults, record
    SS core_clk: insertion 316.2 ps (limit 350), skew 67.0 ps over all sinks (limit 80), 31.9 ps over flops
    FF core_clk: insertion 179.2 ps (limit 350), skew 35.2 ps over all sinks (limit 80), 19.3 ps over flops
    eco-final-checks: PASS
    power with sram_clock_on at 1: 130.77 mW
  releases: PASS

The record check is not applicable in a run that writes the record, and
antenna, levels and faults are not applicable to this block. The SRAM
clock gate check's shift case, which failed in r29, passed::

  sram_clock: shift, bit 0, scan_en 1: PASS 50 cycles, pulses 50 to 50 a pin, enabled cycles 8 to 46 a pin (0 pins never), CONTROL not read, 0 rows, 25 column beats

3 Figures
=========

The run wrote ``runs/signoff.csv`` again, and it came out byte for byte
equal to the committed file, so every recorded figure of 1.2.1, 1.3 and
1.4 is r29's. The own checks gave the same clock, power and drop figures
as r29 (release 1.4: drop 1.29 % on VSS and 1.27 % on VDD, 104.97 mW), so
r29's figure tables stand for this run too.

4 Release bars and release 1.2
==============================

``signoff run signoff/r2c_compact.toml --release`` then ran on commit
86617d9 in the same clone, on cores 0 to 7 with 8 jobs (47.0 minutes),
since the figures of this run were already committed::

  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS r2c_compact: 31 passed; not applicable: antenna, levels, faults

Beside it, on cores 8 to 14, ``make signoff-1.2`` judged release 1.2's
final database of this run (the ECO's start) with ``signoff/r2c.toml``,
its own checks and its power checks (60.1 minutes)::

  check_floorplan: PASS
  slvt_count: 0 SLVT instances (limit 0); RVT 90986 (89.0%), LVT 11248 (11.0%), macros and others 19, fillers, decaps and taps 159483
  hold_buffers: total        3163 cells    251.3 um2
  SS core_clk: insertion 316.2 ps (limit 350), skew 67.0 ps over all sinks (limit 80), 31.8 ps over flops
  FF core_clk: insertion 179.2 ps (limit 350), skew 35.2 ps over all sinks (limit 80), 19.3 ps over flops
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS r2c: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: PASS

Its figures are r17's: setup +49.5 ps, hold +11.3 ps, 105.4 mW, drop
1.53 %, mutants 28 of 30 and 20 of 20. Memory was not logged; one
reading with the two runs side by side showed 33 GB in use.

5 Not run here
==============

The unit benches in ``tests/unit`` were not run. The layout pictures were
made by the run and not committed again, since the final DEFs are equal to
r29's, whose pictures are committed.

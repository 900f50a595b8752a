.. ===========================================================================
.. r33_reset_bound_release_run.rst : reset assertion check, release run
.. ===========================================================================

=====================================================================
r33: reset assertion check and the release run of 1.5, 1.6 and 1.7
=====================================================================

The write-data mend of run r32 holds only while an asserted ``hresetn``
reaches every hclk register within one hclk cycle, and no committed check
held that bound. This record covers the check that now does and three
release runs, each ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
with an empty build folder, on the machine's 15 cores. Each laid out the
same three final DEFs as run r32 (1.5 9f7a42db...8dc63, 1.6
5246f36a...4bea, 1.7 e8218385...1094).

1 What sign-off times of a reset
================================

The reset ports carry a ``set_max_delay`` of one core_clk period that ignores
clock latency. The timer follows a register's clear-to-output arc only when
told to, which neither the constraints nor the flow nor the sign-off
configuration do, so sign-off ends the path from ``hresetn`` at the
synchronizer's clear pin as a recovery check::

  Endpoint: u_ahb_reset.stage2_q$_DFF_PN0_ (recovery check against rising-edge clock hclk)
   152.8   data arrival time
  1140.6   data required time
   987.9   slack (MET)

The synchronizer's output is timed from its clock as an ordinary hclk
path. Together these let an asserted reset arrive at an hclk register about
1,111 ps plus most of an hclk cycle after the fall, more than the one cycle
that the mend needs, and a layout that broke the bound would have passed.

2 The check
===========

``scripts/reset_paths.tcl`` (commit cad1a21) loads a release's final
database, reads its ``func`` constraints, extracts the wires and follows the
clear arcs (``sta_preset_clear_arcs_enabled``) at SS. For each reset port it
finds every input that the port reaches, the path through a clear or not:

- ``hresetn``: every input within the ports' ``set_max_delay``, and one
  core_clk period inside one hclk cycle.
- ``core_rst_n``: the clear pins, the test bypass and the gates of
  ``row_tready`` and ``col_tvalid`` within the ``set_max_delay``, and every
  input past the clear within two core_clk periods of the port.

It fails when no path of a port passes a clear, or when ``u_ahb.request_q``
is not reached through one. The specification, section 2, gives the bounds
and why the core needs no tighter one. It runs in each release's final
checks as ``base-reset-paths``, ``grade-reset-paths`` and
``compact-reset-paths``. The bad input, ``tests/cases/reset_paths_bad.tcl``,
puts 40 buffers after the ``hresetn`` synchronizer's output, and each
release's ``*-reset-paths-bad`` must see the check fail with
``u_ahb.request_q`` over the bound. In the third release run it failed on
each release with 41 faults, ``request_q`` 428.3, 454.6 and 426.0 ps over
in 1.5, 1.6 and 1.7::

  reset_paths_bad: reset_paths: FAIL 41 faults
  reset_paths_bad: reset_paths: fault: hresetn: u_ahb.request_q$_DFFE_PP_/D 428.3 ps over the set_max_delay

The figures of the three layouts in the third release run, delays from
the port and slack
against the ``set_max_delay`` (which counts the port's input delay from the
mean clock arrival at the port registers):

==========================================  ===========  ===========  ===========
reset-paths figure                          1.5          1.6          1.7
==========================================  ===========  ===========  ===========
Bound, one core_clk period                  1,111 ps     1,000 ps     1,111 ps
hresetn inputs past the clear               42           42           42
hresetn longest, ``bus_state_q[0]``         555.6 ps     419.5 ps     517.5 ps
hresetn worst slack                         +453.8 ps    +452.4 ps    +489.0 ps
core_rst_n inputs past the clear            1,925        1,925        1,925
core_rst_n longest past the clear           792.4 ps     775.4 ps     806.0 ps
core_rst_n slack past clear, one period     +0.1 ps      -92.6 ps     -15.2 ps
==========================================  ===========  ===========  ===========

Against one core_clk period from the port's reference, the core reset past
its synchronizer would miss in 1.6 and 1.7. The check holds it to two
periods, for the reason that the specification gives: a core register that
takes the reset one edge late acts as if the reset had come one cycle
later, since the raw ``core_rst_n`` already holds both stream handshakes
low, and the descriptors that the reset keeps are written only from
registers that it does not change. That reasoning is not tested by a bench.

3 Release run
=============

The first run, of commit a98a582 from 07:14, passed every own check of 1.7
and of 1.5 as far as it went, and failed ``grade-final-checks`` on one item
only::

  reset_paths_bad: did not fail as expected (no FAIL; not reported: reset_paths: FAIL; ...)
  grade-reset-paths-bad: FAIL

In 1.6's database a tie-high cell named after the ``hresetn``
synchronizer's stage 2 (``u_ahb_reset.stage2_q$_DFF_PN0__11``) came last
among the name matches of the bad input, so its 40 buffers went onto the
flop's ``SETN`` tie net and the check passed. The same bad input had
failed that way when it was first tried on the r32 databases, and the
failure was missed. Commit 6bcc1a1 picks the instance whose master is a
flop, and prints every ``hresetn`` fault, since the ``request_q`` fault of
1.6 lay beyond the first 20. The run was stopped at 08:51, when 1.5's
sign-off run had passed every group up to power (3,619 s).

That sign-off run, alone with twelve jobs, had kept a load of 4 to 12 on
the 15 cores for its first hour, so one sign-off run after another, each
followed by its power checks, would have ended about five hours after the
layouts. The second run, of commit 6bcc1a1 from 08:53, was stopped at 09:29
for that reason, after its layouts. Commit 9dcc475 runs the three sign-off
runs side by side, each in a lane of five cores with four jobs.

The third run, of commit 9dcc475 from 09:30, ended its layouts at 09:58.
Every own check of the three releases passed, each bad input failing its
check (``base-final-checks: PASS``, ``grade-final-checks: PASS``,
``compact-final-checks: PASS``). The three sign-off runs side by side used
up to 44.0 of the 48 GB of memory (11:02), of which each sign-off process
itself held 7 to 8.6 GB.

At 12:27, the end of the working session, the three sign-off runs had run
for 2 h 29 min without ending, and every group that had ended had passed:
10 groups of 1.5 (the last, ``equiv``, at 4,712 s), 14 of 1.6
(``coverage``, 8,059 s) and 17 of 1.7 (``rtl``, 8,103 s). Alone with twelve jobs, 1.5's run of the first
release run had passed ``equiv`` at 1,275 s and ``power`` at 3,619 s, so
side by side with four jobs each the runs went two to three times slower.
The process list showed most of that time in the testbench builds, each
compiling on one core. The run was stopped there, so it gave no
``releases:`` verdict and ``runs/signoff.csv`` was not taken.

4 Figures
=========

The own checks of the third run give the same figures as run r32's on
the same databases (run r32, section 5), for example:

=====================================  ==================  ==================  ==================
Figure                                 1.5                 1.6                 1.7
=====================================  ==================  ==================  ==================
core_clk insertion SS, FF              302.4, 194.5 ps     336.1, 197.8 ps     321.4, 196.9 ps
core_clk skew SS, FF                   39.8, 35.7 ps       66.5, 36.6 ps       54.2, 36.4 ps
Hold buffers                           2,890               3,966               3,196
Utilization final                      53.5 %              53.4 %              65.6 %
=====================================  ==================  ==================  ==================

No sign-off figure was reached in r33. The sign-off figures of 1.5 and
1.6 on these layouts are run r32's, and 1.7 has none yet.

CI on a clean clone of a98a582, with an empty HOME, passed 10 of 10 steps
in 2,726 s on cores 0 to 14 at the lowest priority, beside the first
run's layouts and its first sign-off run. Its bench lane took 2,721 s on
ten cores.

5 Not run here
==============

The third release run did not end, so none of the three releases is
signed off, and no sign-off, power or drop figure of release 1.7 exists
yet. The second run's sign-off stage was stopped after a few minutes. The release bars were not run. The core reset's two-period
bound past its synchronizer rests on the reasoning of the specification,
section 2, which no bench tests. ``reset-paths`` times ``func`` at SS only:
the shift mode, where ``test_mode`` takes the reset from the port past the
synchronizers, and the FF corner were not checked. The cause of the shift
models' extra hold of ``col_tready`` in 1.6 (run r32) was not traced.

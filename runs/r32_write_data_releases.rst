.. ===========================================================================
.. r32_write_data_releases.rst : AHB write data mend, releases 1.5 to 1.7 again
.. ===========================================================================

=========================================================================
r32: AHB write data under reset, releases 1.5, 1.6 and 1.7 laid out again
=========================================================================

Run r31's layouts of releases 1.5, 1.6 and 1.7 carried a fault of the AHB
unit under ``hresetn``. This record covers the test, the mend, the new
layouts and the release run, ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 9c9bf0b with an empty build folder, on the machine's
15 cores. A first release run of commit 9c9bf0b was stopped after 95
minutes, for the two causes of section 4. A second, of commit 58f16e1, ran
from 01:20 and was stopped at 05:00, at the end of the working session,
before it gave a verdict.

1 The fault and its test
========================

The transfer registers of ``r2c_ahb`` loaded in every wait cycle before the
request rose, so a write's data came from ``ahb_hwdata`` in the same hclk
edge that raised ``request_q``. A manager in reset may change ``HWDATA`` as
soon as ``hresetn`` falls (AHB-Lite, section 7.1.2), while the unit sees the
fall only through the synchronizer's clear and the reset tree. A fall just
before that edge therefore let ``request_q`` rise over data already changed,
and the core executed the write with it.

Commit 7bd0245 added 48 writes under a bus reset to the skew bench:
``CONTROL``, ``COLUMNS``, ``DESC[5]`` and ``DESC[9]``, with ``hresetn``
falling 90, 60 and 30 ps before each of the first four edges of the data
phase, the bus data going to 0 20 ps after the fall and the unit's hclk
flops seeing the reset 100 ps after it. On the RTL before the mend it failed
12 of 401 checks on each of seeds 1 to 5, every fall before the first data
edge::

  FAIL 7631459 ps: bus reset, CONTROL write of 00000001 over 0000001, hresetn falling 60 ps
    before edge 1 of the data phase: the core holds 0000000, expected 0000001 (abandoned) or 0000001 (whole)
  FAIL 10075659 ps: bus reset, DESC[5] write of 0abcdef0 over 1111111, hresetn falling 60 ps
    before edge 1 of the data phase: the core holds 0000000, expected 1111111 (abandoned) or abcdef0 (whole)

The ``CONTROL`` case clears ``CONTROL.enable`` under ``hresetn`` alone,
which interface section 6 forbids.

2 The mend
==========

Commit c5ab9dc loads the transfer registers once, at the first edge of the
data phase (``transfer_loaded_q``, reset with the hclk side), and lets a
write launch at the next edge at the earliest. A read still launches at the
first edge, since its address and control come from the address phase
registers. A fall before the data edge reaches ``request_q``'s input before
the launch edge, so data taken after the fall never crosses. Writes take
one more wait state, 7 for a register and 9 for a descriptor on a quiet
bus (interface, section 5.1). The testbench counts a write's handshake from
the second hclk edge after its address phase in the beat check of
``CONTROL.enable``, the core-reset window and ``config_race``.

After the mend the skew bench passed on seeds 1 to 5 (401 checks, 0
failures) and all sixteen bench runs passed.

The mend relies on the asserted reset reaching every hclk register well
within one hclk cycle. The reset ports' ``set_max_delay`` bounds that path
only where the timer follows the synchronizer's clear arc, which it does
not by default. A probe in the timer with preset and clear arcs enabled, on
each release's database of this run at SS in ``func``, not committed, gave:

=========  ==================================  ====================
Release    Worst hclk register from hresetn    ``request_q``
=========  ==================================  ====================
1.5        551.6 ps (``bus_state_q[0]``)       467.3 ps
1.6        426.8 ps (``bus_state_q[0]``)       369.3 ps
1.7        514.7 ps (``bus_state_q[1]``)       452.7 ps
=========  ==================================  ====================

3 Layouts
=========

In the working build the first layout of 1.5 stopped at global routing::

  global_route: 1 gcell edges over capacity, worst setup slack 17.8 ps (floor -60)

The edge (74.67, 133.38) - (75.24, 133.95), capacity 24 and usage 25, lies
on M6 at row bank 7's pin edge, in the gap between row banks 6 and 7. The
walker strip's wires to the east leave there on M2, M4 and M6 and cross the
east row banks on M6 alone. At a reserve of 15 % the edge's M6 tracks round
down by one, so the main flow now keeps 5 % on M6, as the 1 GHz grade has
since run r31 (commit aaa934a). The compact flow, with its own reserves,
closed at the first try, and so did the grade.

The flow's figures of the three layouts, equal in the working build and in
the release run:

======================================  ============  ============  ============
Flow's figures after the ECO            1.5           1.6           1.7
======================================  ============  ============  ============
Cells after synthesis                   87,389        88,056        87,389
Global-route overflow                   0             0             0
Setup, hold (flow's extraction)         +57.9, +13.7  +31.0, +13.3  +67.6, +12.6
W1, W2 (flow's extraction)              +67.9, +60.2  +56.2, +41.5  +97.4, +76.1
Hold buffers removed by the hold stage  none run      6             0
Router markers                          0             0             0
======================================  ============  ============  ============

4 Release run
=============

The first release run, of commit 9c9bf0b from 23:45, built the same three
final DEFs as the working build and ran the three sign-off runs side by
side, each with five jobs on five cores. At 01:07 the machine ran out of
memory (47.5 of 48 GB in use), and the kernel killed the router's check of
release 1.5 (9.4 GB), so that check ended::

  ERROR routing      5 of 6 items passed, 3110 s
        error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 119 STEP 2428 ;; ...

In the same run release 1.6's views check failed on two figures, which the
first layouts of 1.6 in runs r23 to r31 had not shown::

  fault: r2c_shift_ss.lib: col_tready hold fall to core_clk is 142.31 ps, the block's 134.08 ps (+8.23)
  fault: r2c_shift_ff.lib: col_tready hold fall to core_clk is 108.19 ps, the block's 103.67 ps (+4.52)

The block's own hold of ``col_tready`` is 134.08 ps at SS in func and in
shift, and the func models agree within 1 ps, so the model writer gives
the shift models more hold than the block needs, the cautious side at the
10 ns shift clock. The cause in the model writer was not traced. Commit
58f16e1 waives up to 9 ps more hold of ``col_tready`` in the shift models,
beside the waiver of ``row_tvalid`` (run r17), and commit 513f87a runs the
sign-off in two lanes: 1.5 and then 1.7 on cores 0 to 7 and 1.6 on cores 8
to 14, each with six jobs. The first run was stopped there; its other
checks had passed so far, and release 1.7's own checks had passed.

The release run of commit 58f16e1 built the same three final DEFs again
(1.5 9f7a42db...8dc63, 1.6 5246f36a...4bea, 1.7 e8218385...1094) and
passed every own check of the three releases, each bad input failing its
check (``base-final-checks: PASS``, ``grade-final-checks: PASS`` with the
new waiver, ``compact-final-checks: PASS``). Its two lanes ran slowly: the
sign-off run of 1.5 had ended coverage at 6,888 s and that of 1.6 power at
6,475 s, against 55 to 60 minutes for a whole run with twelve jobs in r31,
because each run's checks wait on one another more than on cores. Commit
53ec389 therefore runs the three sign-off runs one after another with
twelve jobs. The sign-off runs of 1.5 and 1.6 passed::

  SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS r2c_1g: 30 passed; not applicable: antenna, levels, faults, record

Release 1.5's power checks passed (``base-power: PASS``, 130.34 mW with
``sram_clock_on`` at 1). The run was stopped at the end of the working
session, before 1.7's sign-off had started, so it gave no verdict of its
own and its ``runs/signoff.csv`` was not taken.

5 Figures
=========

The table below gives the main figures. The clock, Vt, hold-buffer,
utilization and spare figures come from the own checks, setup and hold
from sign-off's timing reports, W1 and W2 from the flow's timer by path
class on sign-off's SS parasitics (flow's extraction for 1.7), the rest
from sign-off where noted. "Not reached" marks an item that the run did not
finish.

=====================================  ==================  ==================  ==================
Figure                                 1.5                 1.6                 1.7
=====================================  ==================  ==================  ==================
Setup, hold (sign-off, worst)          +62.3, +12.5 ps     +28.8, +13.1 ps     not reached
W1, W2 at SS                           +69.8, +64.5 ps     +54.3, +51.5 ps     +97.4, +76.1 ps
core_clk insertion SS, FF              302.4, 194.5 ps     336.1, 197.8 ps     321.4, 196.9 ps
core_clk skew SS, FF                   39.8, 35.7 ps       66.5, 36.6 ps       54.2, 36.4 ps
Vt (every cell but fill and tap)       RVT 92.2 %          RVT 85.5 %          RVT 89.4 %
Hold buffers                           2,890               3,966               3,196
Utilization placed, final              52.5, 53.5 %        52.4, 53.4 %        64.4, 65.6 %
Spare reach                            28.2 um             28.2 um             27.3 um
Coverage, lines and branches           99.9, 98.8 %        99.9, 98.8 %        not reached
Mutants, all and control               28 of 30, 20 of 20  28 of 30, 20 of 20  not reached
Power on the workload (estimate)       105.1 mW            115.7 mW            not reached
Worst drop (estimate)                  1.43 %              1.70 %              not reached
Sign-off                               PASS, 29 checks     PASS, 30 checks     not reached
=====================================  ==================  ==================  ==================

The abstracts and pin orders of the views are byte for byte those of
1.2.1, 1.3 and 1.4. The pictures are ``r32_routed.png`` and
``r32_cells.png`` (1.5), ``r32_1g_routed.png`` and ``r32_1g_cells.png``
(1.6) and ``r32_compact_routed.png`` and ``r32_compact_cells.png`` (1.7),
made from the working build, whose final DEFs equal the run's.

CI on a clean clone of 9c9bf0b, with an empty HOME, passed 10 of 10 steps
in 2,746 s on cores 0 to 14 at the lowest priority beside the layouts and
sign-off runs, so its time holds their load. Its bench lane (2,742 s) gave
4.0 cycles and 8.0 reads per row, lines 99.9 % and branches 98.8 %, and
mutants 28 of 30 and 20 of 20, with survivors 19 and 28 as before, whose
proofs passed in the same run.

6 Not run here
==============

The whole ``make signoff`` of the three releases did not reach a verdict,
so none of them is signed off. Not reached in r32: the power checks of 1.6
(power with ``sram_clock_on`` at 1 and by unit) and the whole sign-off and
power checks of 1.7. The release bars were not run. The cause of the shift models' extra
hold of ``col_tready`` in 1.6 was not traced. The unit benches in
``tests/unit`` other than the skew bench were not run and do not pass on
this RTL (README). The reset-path probe of section 2 is not committed and
was not run on the shift mode.

====
Runs
====

Each row is one run of the flow that decided something. Up to r07, times
are in ps at the SS corner in func mode, with wires estimated from
placement (no routing yet, so overflow and DRC counts are not available).
From r08 on the layout is routed: WNS, TNS and hold are the sign-off run's
worst over its corners and modes on extracted wires, overflow is that of
global routing, and DRC counts the sign-off deck's markers. Rows marked
*provisional top* ran on a top written for flow development before the
RTL existed; it was not kept. The r12 row gives the flow's own figures of
trial layout s2 after the ECO, as no whole sign-off run was made on it; r13
rebuilt the same layout and judged it. The r14 row is trial layout t3 of the
clock gates, judged by a whole sign-off run that failed only the rebuilt
views and the record of r13; r15 rebuilt the same layout in a fresh clone.
The r16 row is trial layout sp2 of the spare cells, judged by sign-off groups
run alone and by a whole sign-off run of the working build that failed only
the record; r17 rebuilt the same layout in a fresh clone. The r18 row is the
rehearsed metal-only change on r17's database, which is not released. The
r19 row is the trial of release 1.2.1's metal-only change on the rebuilt
1.2 database, judged by a whole sign-off run of the working build that
failed only the record; r20 made it again in a fresh clone.
The r21 row signed release 1.2.1 off again, on the same layout, with the
testbench for a drifting clock phase. The r22 row is the first placed trial of release 1.3, the 1 GHz grade, taken
through the clock tree and its repair at 1,000 ps, with wires estimated from
placement; its figures are at SS in func only.
The r23 row is the first routed layout of the grade, judged by a whole
sign-off run that failed only the record, and its figures are that run's. The r28 row is the layout of
release 1.4 after the spare, pin, reserve and SRAM clock changes, not
signed off, with the flow's own figures of its final database. The r29
row is the release run of 1.4, which signed 1.2.1 and 1.3 off again in the
same run, and its figures are 1.4's sign-off run's. The r30 row is the
same release run made again with every own check passing, and its figures
are equal to r29's. The three r31 rows are releases 1.5, 1.6 and 1.7
before the AHB write-data mend, withdrawn, and the three r32 rows the same
releases laid out again after it. The r31 figures are their sign-off
runs'. The r32 release run was stopped before its verdict: the 1.5 and 1.6
rows give WNS, TNS and hold from their sign-off runs' timing reports, and
the 1.7 row the flow's own figures after the ECO; the DRC column of all
three counts the router's markers, as the sign-off deck had not run.
The r33 row covers the release runs with the check of the reset assertion
through the synchronizer clears, on the same three final DEFs as r32. They
passed every own check and gave no sign-off verdict, so the row has no
timing or DRC figures of its own. The r34 rows are the release run that ran
out of memory, again on the same final DEFs: the 1.5 row gives its
sign-off run's figures, the 1.6 row none, as that run was killed, and the
1.7 row the figures of release 1.7's sign-off run alone on the same build,
which failed only the record.
The r35 rows are the release run that signed the three releases off in
one run, again on r32's final DEFs, and give its sign-off runs' figures.
The r24 row is a trial of more SRAM clock sizing rounds, which was not
kept, and the r25 row is r23's layout with the hold-buffer stage. Neither
was signed off, so their rows give the flow's own figures of the final
database on extracted wires in func (WNS and TNS at SS, hold at FF), and
their DRC column counts the router's markers.
The r26 row is release 1.3, r25's layout rebuilt in a fresh clone and
signed off, and its figures are that sign-off run's.
The r27 row is the first layout of release 1.4, the compact derivative,
judged by a whole sign-off run of the working build that failed only the
record, and its figures are that run's.
The power breakdown of 1.0, the baseline of release 1.1, is recorded in
`r13_power_breakdown.rst`_.

.. _r13_power_breakdown.rst: r13_power_breakdown.rst

=====  ==================  =========  ======  =======  =====  =========  ======  ================================  ==========================================
Run    RTL                 Stage      WNS     TNS      Hold   Overflow   DRC     Area                              Record
=====  ==================  =========  ======  =======  =====  =========  ======  ================================  ==========================================
r01    provisional top     place      +45.9   0        +1.7   n/a        n/a     core 140.8 x 211.7 um, 52.5 %     `r01_value_banks.rst`_
r02    provisional top     cts        +10.6   0        +27.9  n/a        n/a     core 140.8 x 211.7 um             `r02_gated_sram_clocks.rst`_
r03    94,808 cells        synth      --      --       --     --         --      25,857 um2 (cells and SRAMs)      `r03_first_synthesis.rst`_
r04    94,808 cells        place      -93.8   -3495.5  -6.8   n/a        n/a     core 189.6 x 285.1 um, 53.2 %     `r04_first_placement.rst`_
r05    86,685 cells        cts        -32.7   -207.9   +29.2  n/a        n/a     core 189.2 x 283.0 um             `r05_sram_clocks.rst`_
r06    93,457 cells        cts        -11.6   -15.4    +32.9  n/a        n/a     core 189.2 x 283.0 um, 53.5 %     `r06_trial_clock_tree.rst`_
r07    93,457 cells        place      --      --       --     n/a        n/a     core 189.2 x 283.0 um, 53.5 %     `r07_floorplan_check_case.rst`_
r08    95,400 cells        GDS        +36.4   0        +12.5  0          0       core 190.1 x 285.1 um, 54.6 %     `r08_first_route.rst`_
r09    94,402 cells        GDS        +46.9   0        +14.7  0          0       core 189.6 x 285.1 um, 54.6 %     `r09_second_signoff.rst`_
r10    94,402 cells        GDS        +48.5   0        +14.9  0          0       core 189.6 x 285.1 um, 54.6 %     `r10_clean_checks.rst`_
r11    94,402 cells        sign-off   +48.5   0        +14.9  0          0       core 189.6 x 285.1 um, 54.6 %     `r11_signoff_pass.rst`_
r12    94,402 cells        GDS (s2)   +38.2   0        +14.6  0          0       core 189.6 x 285.1 um, 54.0 %     `r12_scan_order_and_grid.rst`_
r13    94,402 cells        release    +44.3   0        +14.9  0          0       core 189.6 x 285.1 um, 54.0 %     `r13_release.rst`_
r14    86,927 cells        sign-off   +63.9   0        +14.0  0          0       core 189.6 x 285.1 um, 53.2 %     `r14_power_trials.rst`_
r15    86,927 cells        release    +63.9   0        +14.0  0          0       core 189.6 x 285.1 um, 53.2 %     `r15_release.rst`_
r16    88,350 cells        sign-off   +49.5   0        +11.3  0          0       core 189.6 x 285.1 um, 53.4 %     `r16_spares.rst`_
r17    88,350 cells        release    +49.5   0        +11.3  0          0       core 189.6 x 285.1 um, 53.4 %     `r17_release.rst`_
r18    metal revision 1    metal ECO  +49.5   0        +11.3  0          0       core 189.6 x 285.1 um, 53.4 %     `r18_metal_eco.rst`_
r19    sram_clock_on       metal ECO  +49.5   0        +11.3  0          0       core 189.6 x 285.1 um, 53.4 %     `r19_metal_revision_1_trial.rst`_
r20    sram_clock_on       release    +49.5   0        +11.3  0          0       core 189.6 x 285.1 um, 53.4 %     `r20_release.rst`_
r21    sram_clock_on       release    +49.5   0        +11.3  0          0       core 189.6 x 285.1 um, 53.4 %     `r21_drifting_phase_bench.rst`_
r22    1 GHz grade         cts        -6.8    -6.8     +34.8  n/a        n/a     core 189.6 x 285.1 um, 52.3 %     `r22_1g_placed_trial.rst`_
r23    1 GHz grade         sign-off   +23.4   0        +14.1  0          0       core 189.6 x 285.1 um, 53.4 %     `r23_1g_first_route.rst`_
r24    1 GHz grade         GDS        +29.1   0        +15.0  0          0       core 189.6 x 285.1 um             `r24_sram_clock_rounds.rst`_
r25    1 GHz grade         GDS        +35.3   0        +14.1  0          0       core 189.6 x 285.1 um, 53.4 %     `r25_hold_stage.rst`_
r26    1 GHz grade         release    +33.9   0        +14.1  0          0       core 189.6 x 285.1 um, 53.4 %     `r26_1g_release.rst`_
r27    compact             sign-off   +64.5   0        +12.6  0          0       core 171.1 x 257.0 um, 65.6 %     `r27_compact_first_route.rst`_
r28    compact             GDS        +51.7   0        +10.5  0          0       core 171.1 x 257.0 um, 65.7 %     `r28_compact_layout_fixes.rst`_
r29    compact             release    +64.1   0        +9.9   0          0       core 171.1 x 257.0 um, 65.7 %     `r29_release_1_4.rst`_
r30    compact             release    +64.1   0        +9.9   0          0       core 171.1 x 257.0 um, 65.7 %     `r30_release_run.rst`_
r31    revision 1.5        release    +50.0   0        +15.5  0          0       core 189.6 x 285.1 um, 53.7 %     `r31_mended_releases.rst`_
r31    1.5, 1 GHz grade    release    +37.5   0        +13.8  0          0       core 189.6 x 285.1 um, 53.2 %     `r31_mended_releases.rst`_
r31    1.5, compact        release    +40.0   0        +11.8  0          0       core 171.1 x 257.0 um, 66.0 %     `r31_mended_releases.rst`_
r32    1.5, write mend     GDS        +62.3   0        +12.5  0          0       core 189.6 x 285.1 um, 53.5 %     `r32_write_data_releases.rst`_
r32    1.5, 1 GHz grade    GDS        +28.8   0        +13.1  0          0       core 189.6 x 285.1 um, 53.4 %     `r32_write_data_releases.rst`_
r32    1.5, compact        GDS        +67.6   0        +12.6  0          0       core 171.1 x 257.0 um, 65.6 %     `r32_write_data_releases.rst`_
r33    1.5 to 1.7, reset   checks     n/a     n/a      n/a    0          n/a     as r32                            `r33_reset_bound_release_run.rst`_
r34    1.5, write mend     sign-off   +62.3   0        +12.5  0          0       core 189.6 x 285.1 um, 53.5 %     `r34_release_run_memory.rst`_
r34    1.5, 1 GHz grade    checks     n/a     n/a      n/a    0          n/a     as r32                            `r34_release_run_memory.rst`_
r34    1.5, compact        sign-off   +66.7   0        +12.7  0          0       core 171.1 x 257.0 um, 65.6 %     `r34_release_run_memory.rst`_
r35    1.5, write mend     release    +62.3   0        +12.5  0          0       core 189.6 x 285.1 um, 53.5 %     `r35_release_run_signed_off.rst`_
r35    1.5, 1 GHz grade    release    +28.8   0        +13.1  0          0       core 189.6 x 285.1 um, 53.4 %     `r35_release_run_signed_off.rst`_
r35    1.5, compact        release    +66.7   0        +12.7  0          0       core 171.1 x 257.0 um, 65.6 %     `r35_release_run_signed_off.rst`_
=====  ==================  =========  ======  =======  =====  =========  ======  ================================  ==========================================

.. _r01_value_banks.rst: r01_value_banks.rst
.. _r02_gated_sram_clocks.rst: r02_gated_sram_clocks.rst
.. _r03_first_synthesis.rst: r03_first_synthesis.rst
.. _r04_first_placement.rst: r04_first_placement.rst
.. _r05_sram_clocks.rst: r05_sram_clocks.rst
.. _r06_trial_clock_tree.rst: r06_trial_clock_tree.rst
.. _r07_floorplan_check_case.rst: r07_floorplan_check_case.rst
.. _r08_first_route.rst: r08_first_route.rst
.. _r09_second_signoff.rst: r09_second_signoff.rst
.. _r10_clean_checks.rst: r10_clean_checks.rst
.. _r11_signoff_pass.rst: r11_signoff_pass.rst
.. _r12_scan_order_and_grid.rst: r12_scan_order_and_grid.rst
.. _r13_release.rst: r13_release.rst
.. _r14_power_trials.rst: r14_power_trials.rst
.. _r15_release.rst: r15_release.rst
.. _r16_spares.rst: r16_spares.rst
.. _r17_release.rst: r17_release.rst
.. _r18_metal_eco.rst: r18_metal_eco.rst
.. _r19_metal_revision_1_trial.rst: r19_metal_revision_1_trial.rst
.. _r20_release.rst: r20_release.rst
.. _r21_drifting_phase_bench.rst: r21_drifting_phase_bench.rst
.. _r22_1g_placed_trial.rst: r22_1g_placed_trial.rst
.. _r23_1g_first_route.rst: r23_1g_first_route.rst
.. _r24_sram_clock_rounds.rst: r24_sram_clock_rounds.rst
.. _r25_hold_stage.rst: r25_hold_stage.rst
.. _r26_1g_release.rst: r26_1g_release.rst
.. _r27_compact_first_route.rst: r27_compact_first_route.rst
.. _r28_compact_layout_fixes.rst: r28_compact_layout_fixes.rst
.. _r29_release_1_4.rst: r29_release_1_4.rst
.. _r30_release_run.rst: r30_release_run.rst
.. _r31_mended_releases.rst: r31_mended_releases.rst
.. _r32_write_data_releases.rst: r32_write_data_releases.rst
.. _r33_reset_bound_release_run.rst: r33_reset_bound_release_run.rst
.. _r34_release_run_memory.rst: r34_release_run_memory.rst
.. _r35_release_run_signed_off.rst: r35_release_run_signed_off.rst

The table below gives the clock and size figures of the routed runs, from
the own checks on the final database with extracted wires (insertion and
skew over every flop and the 19 SRAM clock pins, W2 at SS in func mode).
The clock figures of r25 come from the clock report of r26, whose final
database is r25's. The three r31 rows and the three r32 rows are releases
1.5, 1.6 and 1.7, whose W2 is the flow's timer on sign-off's parasitics,
except r32's 1.7, on the flow's own extraction.

=====  ============  ===========  ==================  ==================  ======================  ===============
Run    Hold buffers  W2 slack     core_clk SS         core_clk FF         Vt mix (logic cells)    Utilization
                                  insertion, skew     insertion, skew                             first, final
=====  ============  ===========  ==================  ==================  ======================  ===============
r08    7,921         +24.9 ps     308.1 ps, 52.0 ps   202.8 ps, 45.0 ps   RVT 88.7 %, LVT 11.3 %  53.2 %, 54.6 %
r09    7,045         +37.1 ps     297.3 ps, 30.0 ps   183.1 ps, 22.0 ps   RVT 91.6 %, LVT 8.4 %   53.3 %, 54.6 %
r10    7,314         +50.8 ps     296.6 ps, 29.8 ps   188.9 ps, 26.0 ps   RVT 87.5 %, LVT 12.5 %  53.3 %, 54.6 %
r13    2,700         +51.8 ps     280.6 ps, 26.5 ps   169.7 ps, 17.9 ps   RVT 90.4 %, LVT 9.6 %   53.3 %, 54.0 %
r15    3,234         +61.7 ps     319.6 ps, 55.0 ps   191.4 ps, 28.3 ps   RVT 93.3 %, LVT 6.7 %   52.1 %, 53.2 %
r17    3,163         +31.7 ps     316.2 ps, 67.0 ps   179.2 ps, 35.2 ps   RVT 89.0 %, LVT 11.0 %  52.5 %, 53.4 %
r20    3,163         +31.7 ps     316.2 ps, 67.0 ps   179.2 ps, 35.2 ps   RVT 89.0 %, LVT 11.0 %  52.5 %, 53.4 %
r23    4,167         +24.5 ps     329.3 ps, 60.1 ps   198.0 ps, 30.7 ps   RVT 79.7 %, LVT 20.3 %  52.3 %, 53.4 %
r25    4,145         +41.4 ps     329.3 ps, 60.1 ps   198.0 ps, 30.7 ps   RVT 79.7 %, LVT 20.3 %  52.3 %, 53.4 %
r27    2,924         +65.4 ps     322.5 ps, 54.4 ps   197.5 ps, 34.4 ps   RVT 90.8 %, LVT 9.2 %   64.5 %, 65.6 %
r28    3,443         +51.7 ps     332.7 ps, 49.7 ps   200.2 ps, 29.4 ps   RVT 91.1 %, LVT 8.9 %   64.4 %, 65.7 %
r29    3,443         +51.7 ps     332.7 ps, 49.7 ps   200.2 ps, 29.4 ps   RVT 91.1 %, LVT 8.9 %   64.4 %, 65.7 %
r30    3,443         +51.7 ps     332.7 ps, 49.7 ps   200.2 ps, 29.4 ps   RVT 91.1 %, LVT 8.9 %   64.4 %, 65.7 %
r31    3,665         +64.2 ps     321.3 ps, 64.8 ps   193.5 ps, 39.5 ps   RVT 92.0 %, LVT 8.0 %   52.6 %, 53.7 %
r31    3,246         +47.8 ps     327.7 ps, 49.3 ps   201.5 ps, 34.5 ps   RVT 78.3 %, LVT 21.7 %  52.3 %, 53.2 %
r31    3,755         +54.8 ps     320.1 ps, 59.2 ps   191.2 ps, 31.2 ps   RVT 94.3 %, LVT 5.7 %   64.6 %, 66.0 %
r32    2,890         +64.5 ps     302.4 ps, 39.8 ps   194.5 ps, 35.7 ps   RVT 92.2 %, LVT 7.8 %   52.5 %, 53.5 %
r32    3,966         +51.5 ps     336.1 ps, 66.5 ps   197.8 ps, 36.6 ps   RVT 85.5 %, LVT 14.5 %  52.4 %, 53.4 %
r32    3,196         +76.1 ps     321.4 ps, 54.2 ps   196.9 ps, 36.4 ps   RVT 89.4 %, LVT 10.6 %  64.4 %, 65.6 %
=====  ============  ===========  ==================  ==================  ======================  ===============

The placed layout of r06 is in ``placed.png``: standard cells grey, SRAMs
blue with their pin edge red, ports red. The routed layouts of r08, r10 and r13
are in ``r08_routed.png``, ``r10_routed.png`` and ``r13_routed.png``, and
r12's drop maps in ``r12_drop_r10.png`` and ``r12_drop_s2.png``. Release
1.1's routed layout (r15) is in ``r15_routed.png`` and its cells without
wires, with the clock gates orange, in ``r15_cells.png``. Release 1.2's
(r17) are in ``r17_routed.png`` and ``r17_cells.png``, where the spare
clusters are green and the metal revision bits purple. Release 1.2.1's
(r20) are in ``r20_routed.png`` and ``r20_eco_cells.png``, where the 36 used
spare cells and the new wire of metal revision 1 are black. The 1 GHz
grade's placed trial (r22) is in ``r22_placed.png``, and its routed layout
with the hold-buffer stage (r25), which release 1.3 (r26) keeps, in
``r25_routed.png`` and ``r25_cells.png``.
Releases 1.5, 1.6 and 1.7 of r31, withdrawn, are in ``r31_routed.png`` and
``r31_cells.png``, ``r31_1g_routed.png`` and ``r31_1g_cells.png``, and
``r31_compact_routed.png`` and ``r31_compact_cells.png``, and those of r32
in ``r32_routed.png`` and ``r32_cells.png``, ``r32_1g_routed.png`` and
``r32_1g_cells.png``, and ``r32_compact_routed.png`` and
``r32_compact_cells.png``.
The gate-level reset failure of r09 is traced in ``gatesim_core_reset.rst``.

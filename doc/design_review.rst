.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

====================
r2c design review
====================

1 Method
========

The plan was reviewed against the requirements alone, before design work,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults that could be shown with a
failing case were kept. A second reading of the plan added the cases S1 to
S6. Every fix below is in the specification and the interface document.

2 Findings
==========

The table below lists each finding with its failing case, severity, fix, and
the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - Handing over the row buffer by halves: with G = 64 the last row of a
       group is written 12 cycles after the walkers would need its half, so
       the ingest stalls about 12 cycles a group (4.09 cycles per row, 4.38
       at G = 16).
     - high
     - Each lane is handed over on its own, rows are assigned to lanes from
       reset across groups, and the staging is sized from the write latency.
     - ``test=workload`` (cycles per row at most 4.0); ``test=batch16``
       (rate reported).
     - 4.0000 cycles per row (workload); 4.0000 with an end of batch every 16 rows (batch16).
   * - R2
     - Five or six walkers share lanes (6.4 and 5.33 cycles per row), three
       miss the rate (5.33).
     - high
     - ``NUM_WALKERS`` is 4 and rows go to lane i mod 4. The RTL keeps the
       range 3 to 6 but only 4 is built.
     - First synthesis run record (cell count with four walkers).
     - 94,808 cells with four walkers (r03); the planned size is corrected to 95,000.
   * - R3
     - Walking each leaf column alone from the root re-reads shared words
       (14 reads instead of 8 for a five-leaf row).
     - high
     - Up to eight sibling leaves form one pass, and the walker descends once
       per pass.
     - ``test=workload`` (reads per row equal to 8).
     - 8.0000 reads per row (workload).
   * - R4
     - Fixed column sets per group overflow with deep or wide schemas, and
       the builder then waits for space that is never freed.
     - high
     - The column buffers are a pool of 16-word blocks. Each open stream owns
       one block, and the drain frees every block it sends.
     - ``test=deep`` and ``test=wide`` with long back-pressure.
     - Both runs pass against the model, with holds of 1,000 to 3,000 cycles.
   * - R5
     - A descriptor write between two walkers' fetches of the same pass mixes
       two schemas in one column.
     - medium
     - Walk control fetches each pass once for all walkers. Schema, group and
       column writes are accepted only while idle and end in ERROR otherwise.
     - ``test=ahb`` (write while busy, write while idle); ``test=ahb_reset``.
     - Both runs pass.
   * - R6
     - Without the row length at the first beat, a row that does not fit the
       bank wraps or hangs the ingest.
     - high
     - The header carries the length. The ingest closes the group before a
       row that does not fit and discards rows over 256 words or with a
       wrong length, which then appear as null rows.
     - ``test=malformed``; ``fits`` case.
     - Passes.
   * - R7
     - A core reset just after a beat lets the next beat complete while the
       ingest is in reset, and the rest of the row is parsed as a new row.
     - high
     - The asserted reset itself forces ``row_tready`` and ``col_tvalid``
       low, and both streams restart at a packet boundary.
     - ``test=core_reset`` (every beat position of a row and of a column
       packet, a transfer in the first cycle after release).
     - Passes, each beat position twice.
   * - R8
     - An array whose count word exceeds its length passes the offset check,
       and the walker iterates far beyond the row.
     - high
     - W3 also holds the count, bitmap and slots within the object's length.
     - ``test=malformed`` (count, offset and length beyond the row).
     - Passes.
   * - R9
     - From a north entry the far corners are 320 um away, and RVT clock
       cells give 314 to 398 ps before any branching.
     - high
     - ``core_clk`` enters mid-west and is taken to the centre. Every clock
       cell is LVT, clock gates are ICGx4 or larger, and the tree is on M5
       and above.
     - Trial clock tree run record (insertion and skew at SS and FF).
     - Insertion 280.6 ps, skew 26.5 ps at SS; 169.7 ps and 17.9 ps at FF (r13, routed).
   * - R10
     - 1,366 macro inputs need 2 to 5 hold buffers each, with no rows near
       the pins and W2 paying for them.
     - medium
     - About 3,000 hold buffers are in the cell budget, in rows next to the
       pin edges, and hold is met on the write path ahead of the steering.
     - First full pass run record (hold buffers, W2 slack).
     - 2,700 hold buffers, of which 211 on scan links (chains reordered by clock leaf after the tree, r12), 516 on SRAM inputs and 1,973 on functional paths; W2 slack +51.8 ps at SS after routing (r13). r10 had 7,314, of which 4,498 on scan links.
   * - R11
     - The 64x28 macro has its 65 pins on its 6 um edge, not a long edge.
     - low
     - The memory table gives each macro's pin edge.
     - Floorplan check (macro orientation and pin sides).
     - The floorplan check passes on the placed design.
   * - R12
     - Found by the ingest's unit test after R1's fix: with 256 cycles of
       writing and 256 of reading per bank there is no slack, so every cycle
       of hand-over latency is lost for good (4.01 cycles per row at one
       cycle, 4.08 at six).
     - high
     - The walker reads its next row's header in the free bank cycle of the
       two-cycle loop, so a reference row takes 14 cycles and a bank about
       226, leaving about 30 cycles a group for the hand-over.
     - Ingest unit test (rate against hand-over latency); ``test=workload``.
     - 4.0000 cycles per row (workload); 14 cycles per reference row in the walker's unit test.
   * - S1
     - A null struct and a struct with a null field give the same output,
       because struct levels had no validity stream.
     - high
     - Every level on the leaf's path has its own validity stream, sent once
       per pass.
     - Reference model self-test; ``test=random``.
     - Passes.
   * - S2
     - A stream ending exactly on a full block, or an empty stream, could
       never carry the last flag.
     - high
     - A full block stays open until the next word or the stream's end. An
       empty stream sends one beat with ``col_tkeep`` 0 and last set.
     - Reference model self-test; column builder unit test;
       ``test=random``.
     - Passes.
   * - S3
     - Rows of an open group wait in the banks while the core reports idle,
       so a schema write is accepted and applied to them.
     - high
     - Idle also requires no open group and all eight banks empty.
     - ``test=ahb`` (a write after rows of an open group ends in ERROR).
     - Passes.
   * - S4
     - A reset of one domain clears handshake registers that the other is
       about to sample, so a wrong register can be written.
     - high
     - Address, write flag, write data and read data registers have no
       reset and load only when a new transfer starts with the previous
       handshake back at zero.
     - AHB unit test; ``test=ahb_reset``.
     - Passes; cut writes land whole or not at all.
   * - S5
     - Clocking the row-buffer macros early takes the time from W2, the
       tight path, and not from W1.
     - medium
     - The macros are clocked together with the walker registers or
       slightly later. Hold at their inputs is met with buffers.
     - Trial clock tree run record (macro clock arrival against the walker
       registers).
     - Row banks 5.7 to 11.3 ps after their walkers at SS and 2.1 to 9.7 ps at FF after routing (r13).
   * - S6
     - Descriptors fetched ahead become stale when the schema is changed
       between batches.
     - medium
     - Every accepted descriptor or ``COLUMNS`` write discards the fetched
       pass and restarts at the first pass.
     - ``schema_change`` case in ``test=ahb``.
     - Passes.

3 Review of the clock gates of release 1.1
==========================================

The clock gates added for release 1.1 (specification, sections 2, 5 and 7)
were reviewed in the same way, against the requirements and the changed
plan alone, before the release run. The table below lists the findings with
what the routed layout of run r15 shows.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - C1
     - A row bank's gate samples its chip enable one gate delay before the
       macro's edge and needs its own setup, about 47 to 70 ps more than the
       macro's 55 ps, which at +50 ps of W2 slack would leave W2 at +6 to
       -17 ps.
     - high
     - None needed: the chip enable is not on W2's address path and has more
       slack than the address. The gate's enable is timed at every corner.
     - Sign-off slack check and the routed timing report at SS (r15).
     - Worst row-bank gate enable +104.6 ps, against +136.9 ps for the same
       chip enable at the macro; W2 +61.7 ps; whole-block setup +63.9 ps.
   * - C2
     - The gate and a feed buffer take 88 to 110 ps at SS, so the 12 to 24 ps
       window behind the walker registers can be missed, and a late row-bank
       clock takes time from W1.
     - medium
     - The flow moves a late feed one level up the tree and puts a second
       buffer in series where the smallest is still early. The window is a
       target on placed estimates only; the clock report fails a bank that
       comes before its walker.
     - Clock report on extracted wires at SS and FF (r15).
     - Row banks 16.4 to 44.6 ps after their walkers at SS and 1.3 to 19.3 ps
       at FF; W1 +75.2 ps at SS.
   * - C3
     - The gates' test enable is ``test_mode``, which holds them open in
       capture too, so a stuck enable of a staging entry (or of any of the
       120 gates) cannot be seen by a scan pattern.
     - medium
     - None in 1.1. The plan drives every test enable from ``test_mode``,
       and the project runs no pattern generation, only a scan flush. Taking
       the test enable from ``scan_en`` would let capture use the functional
       enables.
     - ``make scan-capture`` from release 1.2 (section 4, E6).
     - Fixed in release 1.2, whose gates take the test enable from
       ``scan_en``.
   * - C4
     - The power figure credits the SRAM gates with what the kit's Liberty
       charges on every clock edge whatever the enable, about 0.6 mW per row
       bank, while a real deselected SRAM draws little.
     - low
     - The SRAM gates' gain and the register gates' gain are reported apart,
       and the SRAM part is marked as resting on the kit's model.
     - ``make power-breakdown`` on r13 and r15.
     - SRAM rows 48.8 to 21.7 mW (model), flops 17.9 to 15.4 mW and clock
       tree 7.3 to 6.9 mW.

4 Review of release 1.2
=======================

The changes of release 1.2 (spare cells, the metal revision bits, the clock
gates' test enables on ``scan_en``, the core-reset access window and a
rehearsed metal-only change) were reviewed in the same way, by reading only,
against the requirements, the plan and release 1.1. The table below lists
the findings with the result on the release run r17 and the rehearsal r18.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - E1
     - A core-reset flag that falls asynchronously and feeds the bus state
       machine's next-state logic is taken by some flops before an hclk edge
       and by others after it, so an access ends OKAY and a one-cycle ERROR
       follows in the next transfer's data phase, which AHB-Lite forbids.
     - high
     - The hclk side takes the core reset only through its own two-stage
       synchronizer, as before, and the interface (section 5.3) now states
       the window that this leaves: an access ends OKAY when ``core_rst_n``
       falls after hclk edge N - 2, edge N being where it would end without
       the reset.
     - ``test=core_reset`` with its window sweep (``test=core_reset_window``
       alone): the fall moved in 74 ps steps across the window of a read, a
       CONTROL write, a GROUP write and a descriptor write, every outcome and
       the transfers after it checked.
     - Passes. The boundary lies exactly at edge N - 2 in each kind (last
       ERROR 3 ps before it, first OKAY 3 ps after), with no ERROR cycle in
       a following transfer.
   * - E2
     - Spare buffers and inverters placed before global placement drive
       nothing, and the scan-enable tree's clean-up deletes every such cell.
     - high
     - The clean-up skips the ``spare_`` prefix, and the ECO stage stops if a
       spare or revision cell is changed, removed or added.
     - ``make spares-check`` on the final database, which counts every
       cluster against the plan, and ``make spares-check-bad``.
     - 40 clusters, 900 spares and 150 ties as planned. The bad inputs (a
       removed cell, a moved cluster, two broken pairs) fail.
   * - E3
     - A spare flop with its clock tied is an unclocked endpoint, which the
       placed check and sign-off's timing reject, and as a plain flop before
       scan swap it would become a scan flop.
     - high
     - Spare flops are placed after scan swap, non-scan, with D tied, and
       their clock pins are on ``core_clk`` before the tree is built, so the
       tree reaches them from a nearby leaf. The scan-chain check accepts
       them off the chains and fails on any other flop without scan.
     - The placed check in CI, sign-off's slack check and the scan flush.
     - No unconstrained endpoint; slack passes in both modes at every
       corner; every chain flushes.
   * - E4
     - The walker strip is about 33 um wide between two pin edges, so a
       walker cell at its centre is more than 30 um from any cluster outside
       it.
     - high
     - Five small clusters stand in the walker strip beside the banks and
       full ones above them, and one column of clusters runs down each other
       channel. W2 is timed with them in.
     - ``make spares-check`` (reach on the final database) and W2 in the
       routed timing report.
     - Farthest logic cell 28.0 um from a cluster. W2 +31.7 ps at SS on the
       own routed report (+61.7 ps in r15).
   * - E5
     - Metal revision 0 is a constant into the read multiplexer, which
       synthesis folds, and the flow's tie repair moves loaded ties to their
       loads and deletes unloaded ones, so no pair is left to rewire.
     - high
     - Each bit's tie-high, tie-low and buffer are kept cells in the RTL
       (``r2c_metal_bit``), kept again before the floorplan's tie repair, and
       placed fixed side by side.
     - ``make spares-check`` finds every pair whole on the final database;
       the rehearsal reads metal revision 1 at gate level.
     - Eight pairs whole. Without the layout's keep, trial sp0 lost all
       eight tie-high cells (run r16).
   * - E6
     - A capture test that holds flops behind a closed gate cannot show a
       miswired SRAM gate, which has no flop behind it.
     - low
     - The capture test uses the staging and register gates and prints what
       it does not show for the 19 SRAM gates.
     - ``make scan-capture`` and ``make scan-capture-bad``.
     - 49 staging and 32 register gates closed in the capture, no flop
       wrong. With one closed gate's test enable on ``test_mode`` the test
       fails on that gate. SRAM gates are covered by their netlist trace
       only.
   * - E7
     - The ECO stage of the flow removes and re-places fillers and resizes
       cells, so a metal-only rehearsal built on it changes every base layer.
     - medium
     - A separate metal-only stage that only rewires cells in place and
       reroutes, with its RTL change as a patch in eco/ and its own
       sign-off configuration with a frozen table.
     - Rehearsal run r18: ``make eco-rehearsal``, ``make eco-checks-bad``
       and the whole run of ``signoff/r2c_eco.toml``.
     - Frozen base layers, pins, pin order and outline pass with no cell
       added, removed, moved or resized and the 5 touched nets rerouted.
       ``REVISION`` reads 0x5232_1201 on the changed netlist and
       0x5232_1200 on 1.2's.

5 Mutant survivors
==================

The sign-off mutant check on the bench before these tests caught 26 of the 30
mutants drawn over all modules and 19 of the 20 drawn in control logic. The
table below lists the five survivors by their number in the draw, with the
case that each shows, its severity, and the test or proof that now covers it.
Its last row is a lost reset outside the draw that every run passed.
Each proof in tests/proofs/ is run by its script together with a control that
must fail, and no proof was left undecided. The results come from that script
and from the sign-off check of bench, coverage and mutants on this testbench,
which catches 27 of 30 and 20 of 20 and covers 99.9 % of the lines and 98.6 %
of the branches. The sign-off check still lists mutants 18, 27 and 31 as
survivors, because its own proof of each is undecided after about a minute.
The draw on release 1.2's RTL catches 28 of 30 and 20 of 20, and covers
99.9 % of the lines and 98.6 % of the branches. Its two survivors, 19 and
28, are mutants 18 and 27 below under new numbers, and their proofs pass
on the 1.2 RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Mutant
     - Failing case
     - Severity
     - Test or proof
     - Result
   * - 5
     - The first stage of the core reset synchronizer stuck at 1 ends the
       core reset one core_clk cycle early. No port showed it: the reset
       clears ``CONTROL.enable``, and no access was timed against the
       release. A GROUP write at hclk edge 2, after a release that puts hclk
       edge 1 between core_clk edges 1 and 2, ends in OKAY instead of ERROR.
     - medium
     - The first transfer of each port after each reset is given in the
       interface document (section 6.1), and the testbench checks it
       exactly: ``test=core_reset`` (16 releases over the hclk period with
       writes at hclk edges 2 and 3, and the 16 pulses in traffic),
       ``test=both_reset`` (20 releases with writes at edges 1 to 3),
       ``test=ahb_reset`` (the AHB reset alone before a case's first beat).
     - Caught by ``test=both_reset`` in the sign-off check, and by
       ``test=core_reset`` and ``test=both_reset`` on a copy of the RTL with
       the mutation. Every run passes on the RTL.
   * - 18
     - ``desc_read`` no longer blocked by ``cfg_changed``: walk control reads
       a descriptor in the cycle of a schema change, which that cycle
       discards. Only the macro's read register and the index of the read in
       flight change, and both are loaded again before any use.
     - low
     - Proof ``ahb_changed`` (no schema request while ``cfg_changed`` is
       high) and proof ``desc_read`` (walk control and schema store against
       the mutant under that condition: every register equal, the two others
       equal wherever used, and every output equal).
     - Both proofs pass and both controls fail.
   * - 27
     - Validity bit 0 of slot 1 inverted in the valid flag of slot 1 where
       the value and validity appends use it. A slot hits leaf 0 for values
       and validity alike, so the flag differs only where it is not used.
     - none
     - Proof ``colbuild_slots`` (both appends equal to those of the mutant
       after a reset).
     - Proof passes, and its control fails.
   * - 31
     - The close flag of slot 0 ignored when the validity state of stream 5
       is cleared. Stream 5 is odd, and odd streams are closed by slot 1
       only.
     - none
     - Proof ``colbuild_slots`` (slot 0 never closes stream 5).
     - Proof passes, and its control fails.
   * - 100
     - The load condition of the register answer inverted: the answer is
       loaded again outside the decode, so a GROUP, COLUMNS or descriptor
       write whose idle check changes before the answer crosses back reports
       the later check, OKAY for a refused write or ERROR for one that took
       effect.
     - high
     - ``test=ahb``: GROUP writes with a row taken 0 to 23 core_clk cycles
       into each, and the register must agree with the answer.
     - Caught by ``test=ahb`` in the sign-off check and on a copy of
       the RTL with the mutation. On the RTL 21 writes end in OKAY and 3 in
       ERROR, each agreeing with the register.
   * - none
     - Walk control's record of the takers of the offered pass is not
       cleared by a core reset or a schema write. After a reset in
       mid-traffic the takers that had the withdrawn pass stay marked, and
       the first offer after the reset can end before they take it. They
       then start with the next pass, one pass apart from the other takers,
       and the column beats are wrong from the first block. The one-pass
       ``batch16`` case, the only traffic that the twelve runs cut with a
       core reset, hides it, because the next offer carries an equal pass.
     - high
     - ``test=both_reset +case=wide,deep`` in the extra bench: at seed 1
       the fourth reset cuts the nine-pass ``wide`` case after the four walkers took
       its fifth pass and before the builder did, and the ``deep`` case
       must follow with the model's beats (specification, sections 3.3
       and 9). The clear at a schema write cannot show at a port, because
       such a write acts only while idle, when no taker holds the offer.
       This rests on reasoning only.
     - On a copy of the RTL without the clear, with the assertion on the
       record blanked as the mutant check reads it, the run fails at seeds
       1 to 5 at 1.111 ns and 1 to 3 at 1.000 ns, each with 10 errors, the
       bench's limit, on the first column blocks of ``deep``. A trace at
       seed 1 showed the builder alone taking that case's first pass. On
       the RTL the run passes at both periods from a start of zeros, of
       ones and three random ones.

6 Review of release 1.2.1
=========================

The metal-only change of release 1.2.1 (``CONTROL[1]``, a software disable
of the 19 SRAM clock gates made from 1.2's spare cells, specification,
section 10.4) was reviewed in the same way, by reading only, against the
requirements, the plan and release 1.2 as released. The plan was corrected
before the change was built. The table below lists the findings with the
result of the trial on the rebuilt 1.2 database (run r19) and of the release
run r20.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - F1
     - The spare flop has no enable, so a D built from reset, strobe and
       ``command_wdata_q[1]`` alone keeps a written 1 for one cycle. A select
       decoded from the held command registers, which have no reset, sets
       the bit again on the first edge after a core reset that followed a
       write of 0x3.
     - high
     - D = select & ``command_wdata_q[1]`` | !select & bit & running, with
       the select that loads ``enable_q`` in the decode state and running
       the block's reset qualifier. The patched RTL is written the same way.
     - Bench: read-back after writes and further accesses (``test=ahb``), a
       write of 0x3 followed by a core reset and the reset-window sweep with
       0x3 (``test=core_reset``). Gate level: ``make eco-gate-checks`` (the
       same sequence on the ECO netlist) and its bad netlist with the
       reset term tied off.
     - Pass. An RTL variant with the select from the command registers,
       run once while the bench was written, read 0x2 after the reset and
       failed ``test=core_reset``; the bad netlist
       reads 0x00000002 after the reset and fails the gate-level read.
   * - F2
     - A raw non-scan bit on the read path captures an unknown into
       ``answer_rdata_q[1]`` in test mode, and added at the flop's D it
       would show in reads of ``DESC[0]``, ``DESC[16]``, ``DESC[32]`` and
       ``DESC[48]``.
     - high
     - The read-back takes the masked net (bit and not ``test_mode``) on
       the register value side, for register 0 only.
     - Scan flush, four-state and scan capture tests on the ECO netlist;
       bench reads of the four descriptors with the bit at 1
       (``test=ahb``).
     - Same results as release 1.2: every chain flushes, the control
       outputs are known after reset, the capture compares 22,090 flops
       with no mismatch. The descriptors read unchanged. An RTL variant that
       mixes the bits into descriptor reads, run once, failed at
       ``DESC[16]``.
   * - F3
     - The gate trace of the capture test and of the floorplan check stops
       short of ``scan_en`` at an OR of spares, and the spare check reports
       every used spare as not tied.
     - medium
     - The traces reduce SE with ``test_mode`` at 1 and accept exactly the
       19 SRAM gates; the spare check takes the list of used spares
       (``eco/used_spares.txt``) and reports used and left per cluster; the
       scan chain check names the used flop.
     - ``make eco-structure-checks`` and ``make eco-structure-checks-bad``.
     - Pass: 19 of 19 SRAM gates on ``scan_en`` once ``test_mode`` is 1,
       36 of 36 listed spares found and 864 left, the used flop named off
       the chains. Release 1.2's bad inputs and three new ones (broken gate
       enables in database and netlist, a wrong list) each fail.
   * - F4
     - The bit changes nothing at the ports, and equivalence compares
       against the same patched RTL, so a patch that ANDs the bit with
       ``test_mode`` passes every sign-off check and ships a disable that
       does nothing.
     - high
     - A gate-level check on the final ECO netlist drives each of the 19
       macro clock pins' gates through the bit and ``test_mode`` at 0 and
       1, idle and under traffic.
     - ``make eco-gate-checks`` and ``make eco-gate-checks-bad`` (one gate
       left on ``scan_en``, the mask tied off).
     - Pass in all nine cases. With bank 5's gate left off the check fails
       on that pin alone; with the mask tied off it fails both test-mode
       cases with the bit at 1.
   * - F5
     - The stage rerouted the whole wire of every touched net and stopped
       if any other wire moved. This change touches 19 scan-enable nets of
       up to 24 pins, some in the walker strip, ``test_mode``, the reset
       qualifier, the select, ``command_wdata_q[1]`` and tie nets.
     - high
     - A net that loses a pin keeps its wire less the branch to that pin, a
       net that gains one keeps its wire and gets a new branch, every other
       wire is held while the router runs, and the stage stops if a held
       wire or a kept path changes. The edit was tried on the 1.2 database
       first.
     - The stage's counts on trial r19 and release run r20, and sign-off's
       frozen check.
     - 90 nets touched, 36 made, 51 kept (24 of them branched), 1 routed
       anew, 0 other nets moved, 0 kept paths lost, 0 router markers. Frozen
       passes with 0 cells added, removed, moved or resized; sign-off
       counts 90 nets rerouted.

7 Review of the release 1.3 plan
================================

The plan of release 1.3, the 1 GHz grade of 1.2.1's function (specification,
section 11), was reviewed in the same way, by reading only, against the
requirements and the plan. A trial of the testbench at 1,000 ps on the
patched RTL was run beside it. The plan was corrected before work started.
The table below lists the findings with the runs that judge them: r21, the
sign-off of release 1.2.1 again with the testbench for a drifting phase,
r22, the first placed trial of the grade, r23, its first routed layout with
a whole sign-off run, r25, the same layout with the hold-buffer stage, and
r26, the release, which built r25's layout again and signed it off.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - G1
     - Once ``rtl/`` carries 1.2.1's patch, make rebuilds a 1.2 database
       with the ``CONTROL[1]`` logic in it, its final DEF misses 1.2's hash,
       the metal-only stage stops, the patch no longer applies, and the
       grade's frozen check has no 1.2 layout to compare with.
     - high
     - ``rtl/`` and 1.2's scripts stay as they are. The grade is built from a
       copy (``make grade-source``: 1.2's RTL and testbench, 1.2.1's RTL
       patch, its testbench patch, then the grade's own patches), with its
       own constraints and ``signoff/r2c_1g.toml``.
     - ``make signoff`` (1.2.1) and the 1.2 builds at the head, with the
       start DEF's hash check, after the grade's files landed (run r21).
     - r21: the start DEF of the fresh clone is 1.2's (2c345cd2...1702c2),
       the final ECO DEF equals r20's (d0ff2f73...cad266), and 1.2.1 signs
       off (SIGNOFF PASS, own checks passing); 1.2's bench and gate-level
       simulation pass on the 1.2 build. The grade's copy keeps 1.2.1's RTL
       byte-for-byte. r26, at the release head: the start DEF is 1.2's
       again, the final ECO DEF equals r20's, and 1.2.1 signs off with its
       record compared (31 checks, own checks passing).
   * - G2
     - The testbench ran ``hclk`` at exactly twice the ``core_clk`` period at
       900 MHz, so every crossing and reset window met one phase a run. At
       1,000 ps the phase drifts and ``test=core_reset`` failed on the
       unchanged design with nine "edges too close to tell" errors and one
       CONTROL write that ended ERROR after its waiting beat was taken.
     - high
     - The phase of ``hclk`` moves through the whole ``core_clk`` period in
       every run, near edges are decided from the simulated order, either
       outcome is accepted only within the synchronizer window and then held
       to the access's effect (interface, sections 5.3 and 6.1), and the
       last case was diagnosed from its waveform.
     - The testbench at 1,111 ps (``signoff/r2c.toml``,
       ``signoff/r2c_eco.toml``) and at 1,000 ps (``signoff/r2c_1g.toml``)
       in CI; the whole sign-off of 1.2.1 with it (run r21).
     - Pass at 1.111 ns on 1.2 and 1.2.1 and at 1.000 ns on the grade's
       copy, every run meeting all 16 phase bins (the old exact ``hclk``
       meets one and fails). The -185 ps case was a bench fault: the write
       took effect and the beat was taken before the fall, as section 5.3
       allows. r21: SIGNOFF PASS of 1.2.1 with the new testbench.
   * - G3
     - Clocking the macros 20 to 40 ps ahead of the walker registers makes
       W2's capture early and W1's launch early, so it takes time from W2,
       the tight stage.
     - medium
     - The row-bank macros are clocked with the walker registers or slightly
       after them (section 7). At 1,000 ps the loop lacks 127.2 ps in 1.2's
       layout (W1 -47.9, W2 -79.3 ps), and equal slack in both stages would
       need the macro clock about 16 ps later, which the hold margin at the
       macro inputs pays for.
     - W1 and W2 at SS, each row bank's clock against its walker at SS and
       FF (clock report) and the macro-input hold at SS and FF, in every 1.3
       run record.
     - r22 after the clock tree, on placement estimates: W1 +26.0 ps and W2
       +0.5 ps at SS, every row bank clocked 19.4 to 41.1 ps after its
       walker at SS and 6.4 to 17.2 ps at FF, hold +34.8 ps at SS and
       +10.5 ps at FF. r23, routed: W1 +51.5 ps and W2 +24.5 ps, every row
       bank 13.6 to 40.0 ps after its walker at SS and 2.3 to 16.0 ps at FF
       (clock report passing), macro-input hold by sign-off's timing
       +72.4 ps at SS and +19.7 ps at FF (a row bank's write data), +26.4 ps
       at FF on a row-bank address from a walker. r25: W1 +51.5 ps and W2
       +41.4 ps, hold +14.1 ps at FF over the block. r26, the release on the
       same final database: W1 +51.5 ps and W2 +41.4 ps, every row bank
       13.6 to 40.0 ps after its walker at SS and 2.3 to 16.0 ps at FF
       (clock report passing), macro-input hold by sign-off's timing
       +72.4 ps at SS and +19.7 ps at FF (a row bank's write data),
       +26.0 ps at FF on a row-bank address from a walker.
   * - G4
     - A row-bank address bit such as the low one passes from the walker
       registers through one gate and the steering mux, so it needs hold
       delay at FF on a W2 path, while the plan forbade hold buffers anywhere
       on the loop.
     - medium
     - Hold delay is forbidden only on segments that a setup-critical path
       shares, and allowed on branches of the loop that carry none.
     - The hold buffers within 100 ps of the setup limit, with their paths,
       in every 1.3 run record (``grade/path_classes.tcl``). From r25 the
       hold stage (``grade/hold_moves.tcl``) removes, before the ECO's
       repair, each hold buffer within 40 ps of the limit that hold can do
       without.
     - r22: 301 of 2,775 hold buffers within 100 ps of the setup limit, 71
       of them on W2 paths, three on the W2 path of +0.5 ps (81.4 ps), one
       on a segment that banks 0 and 4 share. r23, routed: 488 of 4,167
       within 100 ps (109 W2, 317 ingest, 58 column buffer, 4 others), 2
       within 25 ps, both on the W2 path of +24.5 ps, on a segment that
       banks 3 and 7 share. r25: the stage removed 31 (23 on row-bank
       addresses, 8 on ingest paths), leaving 460 of 4,145 within 100 ps
       (88 W2, 310 ingest, 58 column buffer, 4 others), the closest at
       40.5 ps, so none within 25 ps, with W2 at +41.4 ps. Sign-off's
       timing of r23 put an ingest path with two hold buffers at +23.4 ps
       (+33.7 ps on the own timing). r26, the release on r25's final
       database: sign-off's worst setup path is +33.9 ps, from
       ``row_tvalid`` to ``u_ingest.skid_q[165]`` through two hold buffers
       (+44.0 ps on the own timing), so no path lies within 25 ps of its
       limit. Met on the own timing and on sign-off's timing.

8 Review of the release 1.4 plan
================================

The plan of release 1.4, the compact derivative of 1.2.1's function at
900 MHz in a die of at most 46,000 um2 (specification, section 12), was
reviewed in the same way, by reading only, against the requirements and
the plan. The plan was corrected before work started. The table below
lists the findings with the runs that judge them: r27, the first placement,
route and sign-off of the working build, r28, the layout after the spare,
pin, reserve and SRAM clock changes, r29, the release run, which built
every release in a fresh clone and ran sign-off on each in one run, and
r30, the same release run made again with every own check passing.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - H1
     - The smaller outline's cells, taps and macros start at about 64 % of
       its core, while the requirements give 52 % and the floorplan check
       held every placed design to 52 %.
     - high
     - The 64 % is the derivative's own target and purpose, in its locked
       limits with the reason. Releases 1.2.1 and 1.3 keep 52 % and 1.2's
       outline. The floorplan check takes the outline and the target from
       each implementation's own settings.
     - The floorplan check on 1.4's first placement and final database and
       on 1.2.1's and 1.3's in the release run, and its bad inputs: 1.4's
       database held to 52 % (``tests/cases/check_floorplan_target_bad.tcl``)
       and 1.2's database held to 1.4's settings.
     - r27: 64.5 % at the first placement, target 64 %. r28: 64.4 % first,
       65.7 % final. r29: the check passed on the final databases of 1.4 (65.7 %, target 64 %), 1.3 and 1.2.1 (53.4 %, target 52 %), and failed on 1.4's database held to 52 % ("utilization 65.7%, target 52.0%") and on 1.2's database held to 1.4's outline and 64 %.
   * - H2
     - Channel widths from wires alone shrink the walker strip, which holds
       the loop, from 1.2's 33 x 285 um to about 28 x 257 um, and the plan's
       wire list left out the ingest's writes to the far bank column.
     - high
     - Each strip takes the larger of its cell-area width and its wire
       width, the walker strip keeps at least 1.2's area (36.6 um at the
       new height), the other strips take the loss, the ingest's writes
       are in the wire list, and the first placement confirms W1 and W2 at
       1.2's margins before the widths are final.
     - The strip table in specification section 12.2, written from 1.2's
       placed strips; W1, W2 and the strips' densities at the first
       placement and after routing (``make compact-channels``).
     - The walker strip is 36.85 um (9,471 um2). At 1.2's densities the
       strips would need 136.2 um of the core's 104.2 um, so the four other
       strips rose to 46 to 59 % of 1.2's cells. r27 placed: W1 +110.1 ps,
       W2 +100.4 ps against +103.6 and +104.8 ps on 1.2's placement, walker
       strip 57.0 %. The wire widths left out the port nets, and the
       vertical layers of the value and east strips ran short at routing
       (r27, r28), which the routing reserves of section 12.2 made up for.
       r28 final: W1 +59.8 ps and W2 +51.7 ps on the flow's timing, W2 +64.1 ps and W1 +65.6 ps on sign-off's (r29), above 1.2.1's +65.7 and +31.7 ps for W2; walker strip 58 % after routing.
   * - H3
     - Four 256x64 and two 128x64 banks stacked in one column come to
       211.2 um, not about 200 um.
     - none
     - No change: each 128x64 bank stands on its own value column, so a
       column is 4 x 42.0 + 21.6 um before gaps, and the schema SRAM stands
       at the north edge.
     - The outline derivation in specification section 12.1.
     - The value columns are 197.3 um high with their gaps, the row-bank
       columns 175.9 um, in the 257.0 um core; the macro check of the
       release run passed.
   * - H4
     - The plan called release 1.2 signed off while the release run only
       rebuilds it as the ECO's start.
     - low
     - Release 1.2.1 supersedes 1.2 on the same base layers. The release
       run rebuilds 1.2 and checks its DEF hash, and 1.2's own sign-off
       stays available by ``make signoff-1.2``.
     - The start-DEF hash check of the release run (``compact-start``,
       ``grade-start`` and the ECO's start); ``make signoff-1.2`` named in
       the README.
     - r29 and r30: 1.2 rebuilt with its final DEF hash 2c345cd2...1702c2 checked by the ECO, ``grade-start`` and ``compact-start``; 1.2.1's final ECO DEF equal to r20's, 1.3's to r26's. r30: ``make signoff-1.2`` on the same build gave SIGNOFF PASS (30 checks, record within its tolerance) and own checks PASS.
   * - H5
     - CI took 62 minutes on three cores at release 1.3, three times the
       requirements' aim, and 1.4 adds its own flow to placement, early
       sign-off, floorplan check and equivalence.
     - medium
     - Checks that 1.2.1 and 1.4 share on the same copy at the same clock
       run once, the flow to placement and its checks run on 1.4, the
       steps run side by side on their own cores, each step's time is
       recorded, and a check that leaves CI is named in the README with the
       target that still runs it.
     - CI's step times on a clean clone with an empty HOME.
     - On four cores (8 to 11) a clean clone of fd9090f passed 10 of 10
       steps in 27.2 minutes, against 59.3 minutes for the old steps one
       after another on the same cores. The longest lane is the patched
       copy's bench with coverage and mutants (1,627 s on two cores). Still
       over the 20-minute aim on four cores. On eight cores (0 to 7) a
       clean clone of 8ecc61e passed 10 of 10 steps in 848 s, within the
       aim, and the landing CI of commit 86617d9 passed in 681 s on the CI
       machine.
       Release 1.2's bench, coverage and mutants, its flow to placement,
       early sign-off and equivalence left CI and stay in ``make
       signoff-1.2``, ``make ci-flow``, ``make early`` and ``make
       equivalence``.

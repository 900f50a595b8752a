# r2c: row-to-columnar converter

`r2c` converts binary rows from the DMA engine of a query-offload accelerator
into nested columns for its filter engine. Rows arrive on a 256-bit
AXI4-Stream and are written into an eight-bank row buffer. Four walkers read
them back and extract the leaf columns of the schema in passes of sibling
leaves. A column builder packs leaf values, list offsets and validity bits
into 16-word blocks, and a drain sends each block as one packet on a second
256-bit AXI4-Stream. The schema and the control registers are loaded over a
32-bit AHB-Lite port. The block is built flat in ASAP7 with RVT and LVT cells
only (no SLVT), at 900 MHz at the SS corner, with 19 SRAM macros. A second
implementation of the same function, release 1.3, runs at 1 GHz in the same
outline and pins, and a third, release 1.4, runs at 900 MHz in a die a fifth
smaller.

<img src="runs/r29_routed.png" alt="Routed layout of run r29, release 1.4" width="240"> <img src="runs/r29_cells.png" alt="Cells of run r29, release 1.4" width="240">

The left picture shows the routed block of release 1.4 (run r29) with its
supply mesh. The right one shows only its cells: the 19 macros (blue, pin
edge red), the placed standard cells (grey), the 120 clock gates (orange),
the spare clusters (green) and the metal revision bits (purple). Release
1.3's pictures are `runs/r25_routed.png` and `runs/r25_cells.png`, release
1.2.1's `runs/r20_routed.png` and `runs/r20_eco_cells.png`.

**Status: releases 1.4, 1.3 and 1.2.1 signed off.**
Run r30 (`runs/r30_release_run.rst`) built every release from a fresh clone
of commit 86617d9 with an empty build folder: `make signoff
SIGNOFF_FLAGS=--record` rebuilt release 1.2 and checked its final DEF hash,
made 1.2.1's metal-only change (final ECO DEF equal to r20's), laid out 1.3
(final DEF equal to r26's) and 1.4 (final DEF equal to r29's), and ended
SIGNOFF PASS for each of the three configurations (30 checks each), own
checks PASS for each release and `releases: PASS`, in 118.1 minutes. The
recorded figures came out equal to those already committed, so
`runs/signoff.csv` did not change. `signoff run signoff/r2c_compact.toml
--release` on that commit passed the release bars (SIGNOFF PASS, 31
checks, the record among them). `make signoff-1.2` on the same build
signed release 1.2 off again with r17's figures (SIGNOFF PASS, 30 checks,
own checks PASS).
Release 1.4 is release 1.2.1's function at 900 MHz in a die of 45,840 um2
against 56,142 um2, at 64 % starting utilization, with 1.2's ports and pin
order (specification, section 12). Release 1.3 is the 1 GHz grade in 1.2's
outline (section 11), and release 1.2.1 is release 1.2 with metal revision
1, made in the metal layers only (section 10).
Nothing is open in sign-off, so neither `signoff/pending` nor `tb/pending`
exists. The own views check waives one figure of 1.2.1 and of 1.4 on the
cautious side (below).

## Targets and results

Each figure names the run that made it. Runs r03 to r30 are recorded in
`runs/` (table in `runs/README.rst`). Release 1.4's figures come from r29,
whose recorded sign-off figures the release run r30 repeated unchanged,
release 1.3's from r26, the sign-off of the 1 GHz grade on commit 0aff38d,
and release 1.2.1's from r20, the sign-off on commit a730c05, unless a run
is named beside them; r29 and r30 signed 1.3 and 1.2.1 off again with
the same figures. The limits are 1.3's where they differ (1.2.1's in brackets,
1.4's in braces).

| Target                                | Limit                    | Release 1.3, 1 GHz (r26)            | Release 1.2.1, 900 MHz (r20)        | Release 1.4, compact (r29)          |
|---------------------------------------|--------------------------|-------------------------------------|-------------------------------------|-------------------------------------|
| Rate on the reference workload        | at most 4.0 cycles/row   | 4.0 cycles/row                      | 4.0 cycles/row                      | 4.0 cycles/row |
| Walker reads per reference row        | 8                        | 8.0                                 | 8.0                                 | 8.0 |
| Testbench runs                        | all pass                 | 12 of 12 (16 items), any clock phase | 12 of 12 (16 items), any clock phase (r21) | 12 of 12 (16 items), any clock phase |
| Line and branch coverage              | at least 90 % and 1.2's  | 99.9 %, 98.8 %                      | 99.9 %, 98.8 % (r21)                | 99.9 %, 98.8 % |
| Mutants caught, all and control       | 26 of 30, 14 of 20       | 28 of 30, 20 of 20                  | 28 of 30, 20 of 20 (r21)            | 28 of 30, 20 of 20 |
| Setup and hold, every corner and mode | slack at least 0         | +33.9 ps, +14.1 ps                  | +49.5 ps, +11.3 ps                  | +64.1 ps, +9.9 ps |
| W1 and W2 (walker and row bank) at SS | slack at least 0         | +51.5 ps, +41.4 ps                  | +65.7 ps, +31.7 ps                  | +65.6 ps, +64.1 ps (flow: +59.8, +51.7) |
| Hold buffers within 25 ps of setup    | none                     | none (closest +40.5 ps)             | not held                            | none (closest +51.7 ps) |
| core_clk insertion delay, SS and FF   | at most 350 ps           | 329.3 ps, 198.0 ps                  | 316.2 ps, 179.2 ps                  | 332.7 ps, 200.2 ps |
| core_clk skew, SS and FF              | at most 80 ps            | 60.1 ps, 30.7 ps                    | 67.0 ps, 35.2 ps                    | 49.7 ps, 29.4 ps |
| SLVT instances                        | 0                        | 0 (RVT 79.7 %, LVT 20.3 %)          | 0 (RVT 89.0 %, LVT 11.0 %)          | 0 (RVT 91.1 %, LVT 8.9 %) |
| Starting utilization                  | 52 % {about 64 %}        | 50.9 % at the floorplan, 52.3 % placed (r22); 53.4 % final | 52.5 % (53.4 % final) (r17) | 64.4 % placed; 65.7 % final |
| Outline, pins, pin order and ports    | 1.2's {ports, pin order; die at most 46,000 um2} | equal to 1.2's (frozen check), pin order byte for byte | die 193.968 x 289.440 um, 1.50:1 | die 175.392 x 261.360 um, 45,840 um2, 1.49:1; ports and pin order equal to 1.2's (frozen check) |
| Signals on M1 to M7                   | M7 at most               | M2 to M7                            | M2 to M7                            | M2 to M7 |
| Global-route overflow, router markers | 0                        | 0, 0                                | 0, 0                                | 0, 0 |
| Cells after synthesis                 | ceiling 100,000          | 86,791                              | 88,350 (1.2), 87,428 (patched copy) | 87,428 (the patched copy, shared with 1.2.1) |
| Spare cells and their reach           | about 1 % of the logic, 30 um | 900 in 40 clusters, none used, 28.2 um | 900 in 40 clusters, 36 used, 28.0 um | 900 in 40 clusters, none used, 27.2 um |
| Metal revision bits                   | in place                 | 8 pairs, revision 0x01              | 8 pairs, revision 0x01              | 8 pairs, revision 0x01 |
| Hold buffers                          | about 3,000 (plan)       | 4,145                               | 3,163                               | 3,443 |
| Static IR drop, worst rail            | at most 3 %              | 2.46 % (estimate)                   | 1.53 %                              | 1.29 % (estimate) |
| Power, func at TT on the workload     | at most 133.3 mW (120.0) {120.0} | 116.3 mW (estimate)                 | 105.5 mW (estimate)                 | 104.97 mW (estimate) |
| Power with `sram_clock_on` at 1       | stated, not held         | 144.5 mW (estimate)                 | 130.8 mW (estimate)                 | 130.26 mW (estimate) |
| Whole sign-off run, release           | SIGNOFF PASS             | PASS (30 checks), release PASS (31) | PASS (30 checks), release PASS (31) | PASS (30 checks), release PASS (31) |

The power and drop figures rest on the SRAMs' typical-only Liberty and are
estimates. Release 1.3's 116.3 mW holds 57.3 mW of fixed macro power from
the specification's figures scaled to 1 GHz and 23.7 mW of SRAM power from
the kit's Liberty (`make grade-power`). Release 1.2.1's figure holds 51.5 mW of fixed macro power from the
specification, and 21.7 mW of SRAM power that the SRAM clock gates of 1.1
brought down from 48.8 mW on the kit's Liberty, which charges an SRAM's
internal power on every clock edge whatever its enable. Every logic cell has
a unit in `make power-breakdown` (`doc/handoff.rst`, section 4). With
`CONTROL.sram_clock_on` at 1 every SRAM is clocked in every cycle, as in
1.0, and the macros draw 98.1 mW instead of 73.2 mW on the same workload.

## Releases

Each release is named by the commit of its figures and the commit of its
documents. Tags are not used. The commits after 0533da4, 2516481 and 6e05b71 only
write their names into this table.

| Release | Figures of | Documents of | Run | Power    | What changed                                                                                                                              |
|---------|------------|--------------|-----|----------|-------------------------------------------------------------------------------------------------------------------------------------------|
| 1.0     | a054baa    | d73c0d0      | r13 | 135.4 mW | first sign-off of the block                                                                                                               |
| 1.1     | 045c4e0    | 8ed5f1d      | r15 | 104.7 mW | SRAM and ingest staging clock gates; value banks facing east; floorplan, scan flush and views checks mended; power breakdown and its goal |
| 1.2     | bea2dd1    | bf43f23      | r17 | 105.5 mW | full-layer revision: spare clusters, metal revision bits in a REVISION register, gate test enables on scan_en, core-reset window stated, metal-only ECO set-up |
| 1.2.1   | a730c05 | 0533da4 | r20 | 105.5 mW | metal revision 1: `CONTROL[1]` `sram_clock_on` holds the SRAM clock gates open (130.8 mW with it at 1), from 36 spare cells |
| 1.2.1   | ebc659c | dc8c14f | r21 | 105.4 mW | signed off again, same layout, with the testbench for a drifting clock phase (`hclk` across every `core_clk` phase, 25 ps window at a synchronizer) |
| 1.3     | 778339c | 2516481 | r26 | 116.3 mW | the 1 GHz grade: 1.2.1's function synthesized and laid out anew at 1,000 ps in 1.2's outline and pins, with a hold stage after routing |
| 1.4     | 82b49f2 | 476f5fc | r29 | 105.0 mW | the compact derivative: 1.2.1's function laid out anew at 900 MHz in a 45,840 um2 die at 64 % starting utilization, with 1.2's ports and pin order; 1.2.1 and 1.3 signed off again in the same run; 1.4's own checks passed only after one check was corrected |
| 1.4     | 86617d9 | 6e05b71 | r30 | 105.0 mW | signed off in one release run with 1.3 and 1.2.1 in which every own check passed; figures equal to r29's; `make signoff-1.2` run on the same build |

Release 1.2.1 changes release 1.2 in the metal layers only (specification,
section 10.4). `make signoff` rebuilds 1.2 from the released RTL and
scripts, which no commit of 1.2.1 touches, checks its final DEF against the
hash of 1.2's (`eco/start_def.sha256`), applies the RTL and bench patch
`eco/metal_revision_1.patch` to a copy and the layout edits
`eco/changes.tcl` to the database, and signs the result off with
`signoff/r2c_eco.toml`, whose frozen table keeps the base layers, pins, pin
order and outline of 1.2. What it brings:

- `CONTROL[1]` (`sram_clock_on`, reset 0) holds every SRAM clock gate open
  while it is 1, at once and while rows flow, and reads 0 and acts nowhere in
  `test_mode` (interface, section 5.2). Software use and power are in
  `doc/integration.rst`, section 6. `REVISION` reads 0x5232_1201.
- The metal-only stage keeps the wire of every net that gains or loses a
  pin and routes only the new branches, holds every other wire while the
  router runs, and stops if a held wire or a kept path changes (design
  review F5).
- Own checks on the ECO's database (`make eco-final-checks`): the gate
  traces reduce SE with `test_mode` at 1 and accept exactly the 19 SRAM
  gates, the spare check takes `eco/used_spares.txt` and gives used and left
  cells per cluster, the scan chain check names the used flop, and a
  gate-level check drives every macro clock through the bit and `test_mode`
  (F3, F4). The gate-level reads give `REVISION` and the bit's read-back and
  reset (F1).
- The views in `views/` are those of the ECO's database: the abstract and
  the pin order are equal to 1.2's, the timing models are rebuilt. Release
  1.2's views are kept in `views/release_1.2/`.
- CI also runs the bench of the patched copy.

The RTL and bench patch of 1.2.1 is kept as two files: the RTL change
`eco/metal_revision_1.patch` and the testbench's checks of it
`eco/metal_revision_1_bench.patch`. The patched copy is byte-for-byte that of
run r20.

Release 1.3, the 1 GHz grade, is built from a copy that `make grade-source`
writes into `build/grade/src`: 1.2's `rtl/` and `tb/` with both patches of
1.2.1, and a design description that gives `core_clk` at 1.000 ns. No RTL
change of the grade's own was needed, so `grade/` holds no patch. `rtl/`
and the scripts of 1.2 are not touched, so `make signoff-1.2.1` and `make
signoff-1.2` still rebuild and judge 1.2.1 and 1.2 (design review G1). The
grade has its own constraints (`constraints/r2c_1g_*.sdc`), flow settings
(`flow/config_1g.mk`), make targets (`grade/layout.mk`, `grade/checks.mk`)
and sign-off configuration (`signoff/r2c_1g.toml`), which keeps ports,
pins, pin order and outline against 1.2's final DEF (`make grade-start`,
after its hash check). What it brings:

- `core_clk` at 1,000 ps in `func`, with the same port budgets in ps, the
  same uncertainties and the crossings bounded by 1,000 ps (specification,
  section 11; integration notes, section 10).
- Synthesis at 1,000 ps and release 1.2's floorplan, settings and hooks
  closed every path class on extracted wires (runs r23 and r25). The row
  input, the bank queues, walker 1's action register and the reset path to
  `col_tvalid`, which failed on the placed trial (r22), pass with +33.9 ps
  at SS over every path in sign-off.
- A hold stage after routing (`grade/hold_moves.tcl`) takes out every hold
  buffer whose worst setup path lies within 40 ps of the limit where hold
  keeps 15 ps without it, and routes its nets again (design review G4, run
  r25). It removed 31, and W2 rose from +24.5 to +41.4 ps. No hold buffer is
  left within 25 ps of the setup limit.
- Own checks of the grade (`make grade-final-checks`): the clock report on
  the grade's own constraints, Vt and SLVT count, hold buffers by class
  near the setup limit, floorplan, spares and metal revision bits, scan
  flush and capture, the SRAM clock gates and `REVISION` at gate level, the
  four-state check, the pin order against 1.2's and the views read back,
  each with its bad inputs.
- The views of 1.3 in `views/release_1.3/` (`make grade-views`), with the
  abstract and pin order equal to 1.2's.

The testbench judges the two asynchronous clocks at any phase (specification,
section 11.2): `hclk` runs at 2.224 ns, so its phase against `core_clk` moves
through the whole period in every run, which each run checks, and near edges
are decided from the simulated order with a 25 ps window at a synchronizer
(interface, section 6.1).

Release 1.4, the compact derivative, lays the patched copy's netlist of
release 1.2.1 (synthesized once for both) out anew in its own outline,
derived in specification section 12 from the copy's cell area and release
1.2's placed strips: the walker strip keeps 1.2's area and the other strips
share what is left. Its settings are `flow/config_compact.mk`, its make
targets `compact/layout.mk`, `compact/checks.mk` and `compact/ci.mk`, and
its sign-off configuration `signoff/r2c_compact.toml`, which includes the
locked `signoff/r2c_compact.limits.toml` and keeps ports and pin order
against 1.2's final DEF (`make compact-start`, after its hash check). What
it brings:

- A die of 175.392 x 261.360 um (45,840 um2, limit 46,000) at 64.4 %
  starting utilization, the derivative's own target; the floorplan check
  takes each implementation's outline and target from its own settings and
  fails on a database held to another's (design review H1).
- The same function, ports, registers, constraints and clocks as 1.2.1,
  with setup +64.1 ps, hold +9.9 ps, W2 +64.1 ps at SS on sign-off's
  timing, and 104.97 mW (run r29).
- Column output pins from the validity bank up at about 1.2's pitch, router
  reserves of 15 % on M5 and M7 and 10 % on M6, and an SRAM clock window of
  16 to 28 ps (15 ps at FF) instead of 1.2's 12 to 24 ps (8 ps), each from a
  failure of an earlier layout (runs r27 and r28).
- A table of cell area and wire demand by strip (`make compact-channels`),
  a congestion map from the global route (`make compact-congestion-map`),
  and the flow's timing by class on sign-off's parasitics for the
  comparison of the two timings (`make compact-classes COMPACT_SPEF=...`).
- Own checks (`make compact-final-checks`) with the bad inputs of 1.3's and
  the derivative's own, its views in `views/release_1.4/`, and CI on its
  flow to placement.

To rebuild and sign off every current release, run `make signoff`; to sign
off release 1.4, 1.3 or 1.2.1 alone, run `make signoff-1.4`, `make
signoff-1.3` or `make signoff-1.2.1` on the present commit. To rebuild and sign off release 1.2 alone, run `make signoff-1.2` on the
present commit, which judges it with `signoff/r2c.toml` and 1.2's views, or
check out bf43f23 and run `make signoff`. To rebuild 1.1, check out 8ed5f1d
(or 045c4e0 for the design alone) and run `make signoff`; for 1.0, d73c0d0.
On those commits the lock check reports the locked `tb/pending` of their
day, which the lock no longer holds; every other check judges them as their
runs did. The rehearsal of a metal-only change (run r18) is replaced by
release 1.2.1, and its record stays.

Open, and listed here rather than in sign-off:

- Release 1.4's row bank 3 is clocked 2.9 ps after its walker at FF, the
  smallest lag of any bank. The routed wires brought it about 13 ps earlier
  against its walker than the tree's estimates did, and the SRAM clock
  window was raised by 4 ps at SS and 7 ps at FF to cover that (run r28).
- Release 1.4 has 3,443 hold buffers against 1.2's 3,163, 212 of them
  added by the later SRAM clock window; the shift between the classes was
  not traced.
- The flow's own timing of release 1.4 reads 2.3 to 11.5 ps worse than
  sign-off's on every path class but walk control, because the router's
  extraction gives more wire delay than sign-off's (runs r27, r29). The
  flow's decisions on setup are therefore pessimistic; on hold the two
  timings came within 1.3 ps (sign-off +12.6 ps in r27 and +9.9 ps in r29,
  the flow +11.3 and +10.5 ps).
- The strips' wire widths in specification section 12.2 count nets with a
  cell pin in a strip and leave out port nets, which the routing reserves
  made up for (run r28).
- The router's region adjustment, tried over the SRAMs to keep a smaller
  reserve there, took capacity away instead (228 edges over, run r27) and
  was not used.
- The hold stage (`grade/hold_moves.tcl`) only considers hold buffers of
  the `BUF` kind, so a delay cell (`HB*`) on a setup-critical segment would
  stay. In release 1.3 one such cell (`hold18331`) sits on the ingest path
  from `row_tvalid`; release 1.4 has none within 40 ps of its limit.

- Release 1.3 has 4,145 hold buffers against 1.2's 3,163. Of the 1,065 more
  after the clock tree, 893 are on SRAM inputs, because the grade's SRAM
  clocks end 20 to 56 ps after their reference registers on estimates (16
  to 35 ps in 1.2), beyond the 12 to 24 ps window that the SRAM clock step
  aims at within its 12 sizing rounds. Forty rounds (run r24) cut the
  count by 953 but clocked four row banks up to 29 ps before their walkers
  and raised the skew to 88.2 ps, so it was not kept. One attempt was
  made; the step would need a finer way to move a clock earlier than one
  level of the tree.
- CI does not reach the requirements' 20 minutes on four cores. On cores 8
  to 11 a clean clone of fd9090f with an empty HOME passed 10 of 10 steps in
  27.2 minutes, against 59.3 minutes for the old steps one after another on
  the same cores. Its longest lane is the patched copy's testbench with
  coverage and mutants (1,627 s on two cores). On eight cores (0 to 7) a
  clean clone of 8ecc61e with an empty HOME passed 10 of 10 steps in 848 s
  (14.1 minutes), the same lane being the longest (846 s on four cores).
  The landing CI of commit 86617d9 passed in 681 s on the CI machine, whose
  core count is not recorded.
  Checks that left CI and the targets that still run them: release 1.2's
  testbench, coverage and mutants on the unpatched RTL (`make signoff-1.2`),
  its flow to global placement with the floorplan check (`make ci-flow`), its
  early sign-off (`make early`) and the equivalence of its placed netlist
  (`make equivalence`).
- Sign-off's rtl check of 1.3 passed with 4 of 68,298 compare points (the
  four walkers' `check_fail_q`) resting on 20,000 random cycles rather
  than a proof.
- The grade's design description keeps 1.2's flow SDC name
  (`constraints/r2c_func.sdc`), which sign-off notes; its modes name the
  grade's own constraints, which it times.
- In the testbench's core-reset window sweep, a try whose handshake starts
  within 25 ps of a `core_clk` edge has its edge N - 2 widened by one hclk
  cycle on each side (about 5 % of tries), because its answer's crossing can
  then move by a cycle over a few ps of phase that the references miss. At
  1.000 ns the descriptor write's references disagree for 81 of 275 tries,
  so more of its tries are judged by the bracket than in the other kinds.
- Branch coverage on release 1.2's RTL is 98.6 %, as in r17, since 1.2's
  bench never drives `test_mode`; 1.2.1's is 98.8 %.
- The simulator's waveform dump fails with an internal error on this
  testbench, so the diagnosis of the -185 ps case rests on a text trace of
  the ports and the handshake (bench commit ff6ef00).
- The SRAM clock gates' power gain is an estimate that rests on the kit's
  Liberty (above).
- The scan capture test observes the 64 staging and 37 register gates, each
  in one state per pattern; the 19 SRAM gates have no flop behind them and
  are checked only by their netlist trace to `scan_en`. No pattern
  generation is run. `CONTROL.sram_clock_on` is the field work-around for a
  faulty SRAM gate enable, and `make eco-gate-checks` shows at gate level
  that it reaches all 19 macro clocks.
- The capture test closes 48 staging gates on both the 1.2 and the 1.2.1
  netlist in this session; run r17's record gives 49, which the same script
  did not give again on the rebuilt 1.2 netlist (same DEF hash).
- Sign-off's `frozen` check counts 90 nets rerouted: every net whose wire
  changed, the 36 new nets and the kept wires that were trimmed or branched
  among them. The stage's own count of other nets moved is 0.
- Mutants 14 and 16 of the 1.2.1 draw, on the new `scan_en | clock_on` OR,
  were set aside by sign-off's own rule and drawn again. The survivors 19
  and 28 are 1.2's, in modules that the patch leaves alone; their proofs in
  `tests/proofs` run on 1.2's RTL, and were run once on the patched copy with
  the schema's new input fed, a change that is not committed.
- The four-state check (`scripts/xcheck.py`) watches six control outputs
  only, so it passes a netlist whose `sram_clock_on` stays unknown until a
  CONTROL write; the gate-level checks of `make eco-gate-checks` catch that
  netlist.
- The drop is analysed with `sram_clock_on` at 0 only.
- The unit benches in `tests/unit` run against `rtl/` and would need the
  patch's new ports to run against 1.2.1.
- The views check waives `row_tvalid`'s hold in the two shift models, which
  is 2.4 to 5.9 ps above the block's, on the cautious side
  (`runs/r16_spares.rst`, `doc/integration.rst`, section 8).
- Sign-off's structure and logic checks raise nothing on the spare cells, so
  `signoff/r2c.toml` names none of them: a listed name that matches no
  finding fails sign-off's own check of the list.
- W2 fell from +61.7 ps (r15) to +31.7 ps; a trial without spares gave
  +44.7 ps, so part of the fall is placement noise (`runs/r16_spares.rst`).
- The ingest unit bench fails its six hand-over rate runs
  (`workload_handover_1` to `_6`), in which the bank comes back 1 to 6
  cycles late and the input stalls 5 to 40 cycles (design review R12).
- Sign-off's DRC deck on ASAP7 checks a fifth of the die's 10 um windows,
  drawn by seed, while the router's own check covers every wire (0
  markers).
- The equivalence in CI (`make compact-equivalence`) proves release 1.4's
  placed netlist equal to the patched copy's RTL in the equivalence checker's settled mode, with `scan_en` and
  `test_mode` at 0, `scan_out` left out and the SRAMs compared at their
  pins. It does not prove scan mode, the first ticks after power-up or the
  routed netlist; sign-off's equiv and rtl checks cover the routed netlist.
- The design is 88,350 cells against the plan's first estimate of 50,000
  (specification, section 6), under the 100,000 ceiling. Synthesis of the
  patched copy, which only sign-off's size and equivalence checks read,
  gives 87,428.

### Hand-off views

`make grade-views` builds every view of release 1.3 from the grade's final
database into `build/grade/flow/views/`, and `make grade-views-update`
copies the committed ones into `views/release_1.3/`, which
`signoff/r2c_1g.toml` holds equal to a fresh build; its abstract and pin
order equal 1.2's. `make eco-views` builds the views of release 1.2.1 from
the ECO's final database into `build/eco/flow/views/` (`make views` does
the same for 1.2 into `build/flow/views/`); `make views-update
FLOW=build/eco/flow` copies the committed ones into `views/`, and sign-off
holds those equal to a fresh build. Release 1.2's are kept in
`views/release_1.2/`. `make views-check`
reads them back against the routed block. How the top must use them is in
`doc/integration.rst`, and the Vt mix and clock tree figures are in
`doc/handoff.rst`.

| View                              | Built as                                                                         | Committed                 |
|-----------------------------------|----------------------------------------------------------------------------------|---------------------------|
| Abstract (LEF)                    | `build/eco/flow/views/r2c.lef`                                                       | `views/r2c.lef`           |
| Timing models, func at SS, TT, FF | `build/eco/flow/views/r2c_func_*.lib`                                                | `views/r2c_func_*.lib`    |
| Timing models, shift at SS, FF    | `build/eco/flow/views/r2c_shift_*.lib`                                               | `views/r2c_shift_*.lib`   |
| Pin order                         | `build/eco/flow/views/r2c_pin_order.csv`                                             | `views/r2c_pin_order.csv` |
| Netlist, SPEF, SDC by mode, GDS   | `build/eco/flow/views/r2c.v`, `r2c.spef`, `r2c_func.sdc`, `r2c_shift.sdc`, `r2c.gds` | no                        |
| Release 1.3, every view above     | `build/grade/flow/views/`                                                            | `views/release_1.3/` (LEF, Liberty, pin order) |
| Release 1.4, every view above     | `build/compact/flow/views/`                                                          | `views/release_1.4/` (LEF, Liberty, pin order) |

## RTL freeze

The RTL is frozen at commit `d92ed85`, the last that touches `rtl/` (release
1.2: gate test enables, the REVISION register and the assertion's reset
qualifier; 1.1 was frozen at `d89668a` and 1.0 at `f5cb5b8`). Releases 1.2.1
and 1.3 leave `rtl/` as it is; their RTL change is the patch
`eco/metal_revision_1.patch`, and 1.3 needed no patch of its own. Later RTL changes need a reason from a report,
a review or a failing test, written in the commit.

## Repository

| Folder         | Contents                                                                                                                      |
|----------------|-------------------------------------------------------------------------------------------------------------------------------|
| `doc/`         | specification, interface, integration notes, hand-off note, design review                                                     |
| `rtl/`         | SystemVerilog RTL, one module per file                                                                                        |
| `model/`       | reference model and the generator of the test cases                                                                           |
| `tb/`          | self-checking top-level testbench and the SRAM models                                                                         |
| `tests/`       | generated test cases, unit testbenches, mutant proofs, bad inputs of the own checks, scan capture bench                       |
| `eco/`         | release 1.2.1's metal-only change: RTL and bench patch, layout edits, used spares, start hash, its make targets and checks     |
| `grade/`       | release 1.3, the 1 GHz grade: the copy's make targets, its layout and own-check targets, the hold stage, the path-class report and the bad netlists of its checks (no RTL patch) |
| `compact/`     | release 1.4, the compact derivative: its layout targets on 1.2.1's netlist, own checks, CI targets and the strip and congestion reports |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow; the 1 GHz grade's in `r2c_1g_*.sdc`                                             |
| `flow/`        | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, routing                                               |
| `scripts/`     | own checks (floorplan, clocks, SLVT, utilization, hold buffers, scan flush, X check, views), hand-off tables, pictures and CI |
| `views/`       | committed abstract, timing models and pin order of release 1.2.1; 1.2's in `views/release_1.2/`, 1.3's in `views/release_1.3/`, 1.4's in `views/release_1.4/` |
| `signoff/`     | sign-off configuration and the locked limits                                                                                  |
| `runs/`        | run table and records, layout pictures, drop maps, `signoff.csv`                                                              |
| `tools/`       | all that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst`                             |

## Use

The project needs the installed `signoff` command, which is its sign-off,
together with Verilator, OpenROAD-flow-scripts, OpenROAD, KLayout, Yosys with
SymbiYosys, Python 3 and the programs listed in `tools/README.rst`. Every
result goes under `build/`.

| Command        | What it does                                                                                                                                                                                                                  |
|----------------|-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------|
| `make ci`      | the test command, in lanes side by side on cores of their own: model self-test and cases, the patched copy's testbench with coverage and mutants (shared by 1.2.1 and 1.4), the 1 GHz grade's testbench, release 1.4's flow to global placement with its floorplan check, equivalence of its placed netlist with the copy's RTL and its early sign-off, the mutant proofs; each step's time goes to `build/ci/times.txt` |
| `make bench`   | every testbench run in Verilator                                                                                                                                                                                              |
| `make place`   | synthesis, floorplan and placement                                                                                                                                                                                            |
| `make signoff` | every current release in one run: rebuilds 1.2 and checks its DEF hash, lays out 1.3 and 1.4 and makes 1.2.1's metal-only change, writes the views, runs each release's own checks, `signoff run` on `signoff/r2c_eco.toml`, `r2c_1g.toml` and `r2c_compact.toml`, and the power checks, with a verdict per release and one overall |
| `make signoff-1.4` | release 1.4 alone: rebuilds 1.2 for the start DEF, lays out the derivative, writes its views, runs its own checks, `signoff run signoff/r2c_compact.toml` and its power checks |
| `make signoff-1.3` | release 1.3 alone, as `make signoff` ran it at release 1.3 |
| `make signoff-1.2.1` | release 1.2.1: rebuilds 1.2 to GDS, checks its DEF hash, makes the metal-only change, writes the views, runs the own checks on the ECO's database and `signoff run signoff/r2c_eco.toml` |
| `make signoff-1.2` | release 1.2 alone: rebuilds to GDS and the views, runs the own checks and `signoff run signoff/r2c.toml` |
| `make views`   | the hand-off views of the final database                                                                                                                                                                                      |
| `make proofs`  | the proofs that three mutants of the sign-off draw change no output                                                                                                                                                           |
| `make power-breakdown` | sign-off's power of the final layout by class, unit, type and Vt, with each SRAM's and clock gate's enabled share (after `make signoff`)                                                                              |
| `make cells-picture`   | a picture of the routed block's macros, cells and clock gates without wires                                                                                                                                            |
| `make spares-check`   | the spare clusters against their plan, their reach over the logic and the metal revision bits, on the final database (`spares-check-bad` shows it failing on bad copies) |
| `make scan-capture`   | one capture edge with `scan_en` low between a full scan load and unload, which checks that flops behind closed gates hold (`scan-capture-bad` shows it failing with a gate's test enable on `test_mode`) |
| `make bench-random-start` | every testbench run from a random start state of the RTL (`SEED=N`) |
| `make eco-build`      | the metal-only change of `eco/` on the routed 1.2 database, with the gate-level checks (`eco-checks-bad` shows the stage's checks failing on bad inputs) |
| `make eco-final-checks` | every own check on the ECO's database with its bad inputs (part of `make signoff`) |
| `make eco-power`      | the power by unit of 1.2.1 and sign-off's power with `sram_clock_on` at 1 (after `make signoff`) |
| `make eco-picture`    | the cells picture with the used spares and the new wire of the change |
| `make grade-source`   | release 1.3's copy of the RTL and bench with `core_clk` at 1 GHz (`signoff run signoff/r2c_1g.toml --only lock,design,bench` judges its bench) |
| `make grade-cts`      | release 1.3's synthesis at 1,000 ps, placement on 1.2's floorplan and clock tree, with timing by path class and the hold buffers near the setup limit |
| `make grade-finish`   | release 1.3 to its final database: routing, the hold stage, the ECO on the routed database, finishing, and timing by path class on extracted wires |
| `make grade-final-checks` | every own check on the grade's final database, with its bad inputs (part of `make signoff`) |
| `make grade-views`    | the hand-off views of the grade (`grade-views-update` copies them into `views/release_1.3/`) |
| `make grade-power`    | the grade's power by unit and sign-off's power with `sram_clock_on` at 1 (after `make signoff`) |
| `make grade-routed-pictures` | the routed and cells pictures of the grade's final database |
| `make compact-place`  | release 1.4's floorplan and placement on 1.2.1's netlist, with the floorplan check, timing by path class and the placed picture (`compact-picture`) |
| `make compact-finish` | release 1.4 to its final database: clock tree, routing, the hold stage, the ECO, finishing and timing by path class |
| `make compact-channels` | cell area, density and vertical wire demand by strip of release 1.4 and of 1.2 (`COMPACT_STAGE=placed` or `routed`) |
| `make compact-congestion-map` | the share of tracks that release 1.4's global route takes, by tile, as a picture |
| `make compact-final-checks` | every own check on release 1.4's final database, with its bad inputs (part of `make signoff`) |
| `make compact-views`  | the hand-off views of release 1.4 (`compact-views-update` copies them into `views/release_1.4/`) |
| `make compact-power`  | release 1.4's power and drop with `sram_clock_on` at 0, its power by unit, and its power with the bit at 1 |
| `make cases`   | regenerates the test cases from the reference model                                                                                                                                                                           |

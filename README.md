# r2c: row-to-columnar converter

`r2c` converts binary rows from the DMA engine of a query-offload accelerator
into nested columns for its filter engine. Rows arrive on a 256-bit
AXI4-Stream and are written into an eight-bank row buffer. Four walkers read
them back and extract the leaf columns of the schema in passes of sibling
leaves. A column builder packs leaf values, list offsets and validity bits
into 16-word blocks, and a drain sends each block as one packet on a second
256-bit AXI4-Stream. The schema and the control registers are loaded over a
32-bit AHB-Lite port. The block is built flat in ASAP7 with RVT and LVT cells
only (no SLVT), with 19 SRAM macros. One RTL (full-layer revision 1.5) is
released in three layouts: release 1.5 at 900 MHz at the SS corner, release
1.6 at 1 GHz in the same outline and pins, and release 1.7 at 900 MHz in a
die a fifth smaller.

<img src="runs/r32_routed.png" alt="Routed layout of run r32, release 1.5" width="240"> <img src="runs/r32_cells.png" alt="Cells of run r32, release 1.5" width="240">

The left picture shows the routed block of release 1.5 (run r32) with its
supply mesh. The right one shows only its cells: the 19 macros (blue, pin
edge red), the placed standard cells (grey), the 120 clock gates (orange),
the spare clusters (green) and the metal revision bits (purple). Release
1.6's pictures are `runs/r32_1g_routed.png` and `runs/r32_1g_cells.png`,
release 1.7's `runs/r32_compact_routed.png` and `runs/r32_compact_cells.png`.

**Status: signed off.** Release run r35
(`runs/r35_release_run_signed_off.rst`), `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 1bec318 with an empty
HOME, rebuilt the r32 layouts of releases 1.5, 1.6 and 1.7 byte for byte,
passed every own check of the three, `reset-paths` included, and ended
with `SIGNOFF PASS` for each (`r2c` 28 checks, `r2c_1g` and `r2c_compact`
29 each) and `releases: PASS`. The clone stood apart from the locked copy
of the limits and testbench, so the lock check of its sign-off runs was not
applicable; `signoff run signoff/NAME.toml --only lock` passed for the
three configurations in the working checkout at the same commit. Releases
1.0 to 1.4 and the r31 layouts of 1.5, 1.6 and 1.7 are withdrawn (section
Releases), and the views of the r32 layouts are in `views/`. Nothing is
open in sign-off, so neither `signoff/pending` nor `tb/pending` exists.

## Targets and results

Each figure names the run that made it: r32 for every release unless
another run is named beside it. Runs r34 and r35 gave the same figures
wherever they measured them again on the same layouts. Runs r03 to r35 are recorded in
`runs/` (table in `runs/README.rst`). The limits are 1.6's where they
differ (1.5's in brackets, 1.7's in braces).

| Target                                | Limit                    | Release 1.6, 1 GHz                  | Release 1.5, 900 MHz                | Release 1.7, compact                |
|---------------------------------------|--------------------------|-------------------------------------|-------------------------------------|-------------------------------------|
| Rate on the reference workload        | at most 4.0 cycles/row   | 4.0 cycles/row                      | 4.0 cycles/row                      | 4.0 cycles/row (1.5's RTL)          |
| Walker reads per reference row        | 8                        | 8.0                                 | 8.0                                 | 8.0 (1.5's RTL)                     |
| Testbench runs                        | all pass                 | 12 of 12 and 5 extra, any clock phase (r35) | 12 of 12 and 5 extra, any clock phase (r35) | as 1.5 (1.5's RTL)          |
| Line and branch coverage              | at least 90 % and 1.2's  | 99.9 %, 98.8 %                      | 99.9 %, 98.8 %                      | as 1.5 (1.5's RTL)                  |
| Mutants caught, all and control       | 26 of 30, 14 of 20       | 28 of 30, 20 of 20                  | 28 of 30, 20 of 20                  | as 1.5 (1.5's RTL)                  |
| Setup and hold, every corner and mode | slack at least 0         | +28.8 ps, +13.1 ps                  | +62.3 ps, +12.5 ps                  | +66.7 ps, +12.7 ps (r34)            |
| W1 and W2 (walker and row bank) at SS | slack at least 0         | +54.3 ps, +51.5 ps (flow: +56.2, +41.5) | +69.8 ps, +64.5 ps (flow: +67.9, +60.2) | +97.0 ps, +83.2 ps (r34; flow: +97.4, +76.1) |
| Hold buffers within 25 ps of setup    | none                     | none (closest +29.1 ps, flow)       | none (closest +62.0 ps), not held   | none (closest +65.7 ps, r34)        |
| core_clk insertion delay, SS and FF   | at most 350 ps           | 336.1 ps, 197.8 ps                  | 302.4 ps, 194.5 ps                  | 321.4 ps, 196.9 ps                  |
| core_clk skew, SS and FF              | at most 80 ps            | 66.5 ps, 36.6 ps                    | 39.8 ps, 35.7 ps                    | 54.2 ps, 36.4 ps                    |
| SLVT instances                        | 0                        | 0 (RVT 85.5 %, LVT 14.5 %)          | 0 (RVT 92.2 %, LVT 7.8 %)           | 0 (RVT 89.4 %, LVT 10.6 %)          |
| Starting utilization                  | 52 % {about 64 %}        | 52.4 % placed, 53.4 % final         | 52.5 % placed, 53.5 % final         | 64.4 % placed, 65.6 % final         |
| Outline, pins, pin order and ports    | 1.2's {ports, pin order; die at most 46,000 um2} | 1.5's (frozen check), LEF and pin order equal to 1.3's | die 193.968 x 289.440 um, 1.50:1; LEF and pin order equal to 1.2.1's | die 175.392 x 261.360 um, 45,840 um2; ports and pin order equal to 1.5's (own check), LEF equal to 1.4's |
| Signals on M1 to M7                   | M7 at most               | M7 at most (setting, own floorplan check) | M7 at most (setting, own floorplan check) | M7 at most (setting, own floorplan check) |
| Global-route overflow, router markers | 0                        | 0, 0                                | 0, 0                                | 0, 0                                |
| Cells after synthesis                 | ceiling 100,000          | 88,056                              | 87,389 (sign-off: 87,370 without the SRAMs) | 87,389 (1.5's netlist)  |
| Spare cells and their reach           | about 1 % of the logic, 30 um | 900 in 40 clusters, none used, 28.2 um | 900 in 40 clusters, none used, 28.2 um | 900 in 40 clusters, none used, 27.3 um |
| Metal revision bits                   | in place                 | 8 pairs, revision 0x00              | 8 pairs, revision 0x00              | 8 pairs, revision 0x00              |
| Hold buffers                          | about 3,000 (plan)       | 3,966                               | 2,890                               | 3,196                               |
| Static IR drop, worst rail            | at most 3 %              | 1.70 % (estimate)                   | 1.43 % (estimate)                   | 1.30 % (estimate, r34)              |
| Power, func at TT on the workload     | at most 133.3 mW (120.0) {120.0} | 115.7 mW (estimate)                 | 105.1 mW (estimate)                 | 104.4 mW (estimate, r34)            |
| Power with `sram_clock_on` at 1       | stated, not held         | 143.8 mW (estimate, r34)            | 130.3 mW (estimate)                 | 129.6 mW (estimate, r34)            |
| Whole sign-off run                    | SIGNOFF PASS             | PASS (29 checks, r35)               | PASS (28 checks, r35)               | PASS (29 checks, r35)               |

The release bars (`signoff run ... --release`) were not run. The CI
trial is the test command on a clean clone of commit 1c951d9 (section
Open). W1 and W2 come from the flow's timer by path class on sign-off's SS
parasitics of run r32 (1.7: r34), whose worst setup slack lies within 0.4
ps (1.7: 1.0 ps) of sign-off's; "flow" gives the same timer on the flow's
own extraction. The power and drop figures of earlier runs rest on the SRAMs' typical-only Liberty and are
estimates. Each holds the specification's fixed macro power (51.5 mW at
900 MHz, 57.3 mW scaled to 1 GHz) and the SRAM power of the kit's Liberty,
which charges an SRAM's internal power on every clock edge whatever its
enable, so the SRAM clock gates bring it down. Every logic cell has a unit
in `make power-breakdown` (`doc/handoff.rst`). With `CONTROL.sram_clock_on`
at 1 every SRAM is clocked in every cycle.

## Releases

Each release is named by the commit of its figures and the commit of its
documents. Tags are not used. The commits after 0533da4, 2516481, 6e05b71,
19e1143 and 69cade6 only write their names into this table.

| Release | Figures of | Documents of | Run | Power    | What changed                                                                                                                              |
|---------|------------|--------------|-----|----------|-------------------------------------------------------------------------------------------------------------------------------------------|
| 1.0     | a054baa    | d73c0d0      | r13 | 135.4 mW | first sign-off of the block                                                                                                   |
| 1.1     | 045c4e0    | 8ed5f1d      | r15 | 104.7 mW | SRAM and ingest staging clock gates; value banks facing east; floorplan, scan flush and views checks mended; power breakdown and its goal |
| 1.2     | bea2dd1    | bf43f23      | r17 | 105.5 mW | full-layer revision: spare clusters, metal revision bits in a REVISION register, gate test enables on scan_en, core-reset window stated, metal-only ECO set-up |
| 1.2.1   | a730c05 | 0533da4 | r20 | 105.5 mW | metal revision 1: `CONTROL[1]` `sram_clock_on` holds the SRAM clock gates open (130.8 mW with it at 1), from 36 spare cells |
| 1.2.1   | ebc659c | dc8c14f | r21 | 105.4 mW | signed off again, same layout, with the testbench for a drifting clock phase (`hclk` across every `core_clk` phase, 25 ps window at a synchronizer) |
| 1.3     | 778339c | 2516481 | r26 | 116.3 mW | the 1 GHz grade: 1.2.1's function synthesized and laid out anew at 1,000 ps in 1.2's outline and pins, with a hold stage after routing |
| 1.4     | 82b49f2 | 476f5fc | r29 | 105.0 mW | the compact derivative: 1.2.1's function laid out anew at 900 MHz in a 45,840 um2 die at 64 % starting utilization, with 1.2's ports and pin order; 1.2.1 and 1.3 signed off again in the same run; 1.4's own checks passed only after one check was corrected |
| 1.4     | 86617d9 | 6e05b71 | r30 | 105.0 mW | signed off in one release run with 1.3 and 1.2.1 in which every own check passed; figures equal to r29's; `make signoff-1.2` run on the same build |
| 1.5     | e52fea4 | 19e1143 | r31 | 105.3 mW | full-layer revision 1.5: 1.2.1's function with the first three mends below, laid out anew at 900 MHz in 1.2's outline and pins; successor of 1.2.1; withdrawn (fourth fault) |
| 1.6     | e52fea4 | 19e1143 | r31 | 115.9 mW | the 1 GHz grade of revision 1.5, in 1.3's outline and pins; successor of 1.3; withdrawn (fourth fault) |
| 1.7     | e52fea4 | 19e1143 | r31 | 105.3 mW | the compact derivative of revision 1.5, in 1.4's die and pin order; successor of 1.4; withdrawn (fourth fault) |
| 1.5     | 4385944 | 69cade6 | r35 | 105.1 mW | full-layer revision 1.5 with all four mends below, laid out again in run r32 and signed off with 1.6 and 1.7 in one release run; successor of 1.2.1 |
| 1.6     | 4385944 | 69cade6 | r35 | 115.7 mW | the 1 GHz grade of revision 1.5 with all four mends, laid out again in run r32; successor of 1.3 |
| 1.7     | 4385944 | 69cade6 | r35 | 104.4 mW | the compact derivative of revision 1.5 with all four mends, laid out again in run r32; successor of 1.4 |

Releases 1.0 to 1.4, 1.2.1 included, share the four faults of the RTL
below and are withdrawn. The layouts of releases 1.5, 1.6 and 1.7 in run
r31 mend the first three and carry the fourth, and are withdrawn too. Run
r32 laid the three releases out again from the mended RTL, under the same
names and the same `REVISION`, so that register does not tell an r31 layout
from an r32 one. Run r35 signed the r32 layouts off, and the table's last
three rows are theirs. Each keeps the abstract and
pin order of the release that it succeeds (1.5 for 1.0 to 1.2.1, 1.6 for
1.3, 1.7 for 1.4) byte for byte, and its timing models are in `views/`:

- After a lane's part of a group closed, the ingest's writer took walk
  control's fill side, which follows the writer's own closes by two cycles,
  as the side it had closed. When one lane closed its part of two groups in
  consecutive cycles, the next group's first row could overwrite a row just
  written: a one-word row took the value of another row, a discarded row
  lost its error flag, and `READS` could count one read too many. The
  writer now records the side it wrote (`lane_close`, two seeds).
- A `GROUP`, `COLUMNS` or descriptor write judged idle in the core's decode
  cycle acts up to four cycles later, and a row beat accepted in the decode
  cycle could open a group in between: a descriptor write answered OKAY
  then gave one group with the new field at the old width. The ingest now
  holds the first beat of a new group while an accepted write is acting
  (`config_race`, two seeds).
- The AHB unit's transfer registers loaded with an enable that held the
  synchronized AHB reset, which asserts asynchronously, in the same edge
  that raised the request; a reset at that edge could hand the core a
  request with part of the previous access's address, write flag or data,
  which could write `CONTROL` or a descriptor. The answer registers had the
  same pattern with the core reset. Both now load from registered state
  only (`make unit-skew`, a bench of two copies of the unit whose reset
  falls 10 ps before and after the edge).
- The same transfer registers took a write's data from `ahb_hwdata` in the
  edge that raised the request. A manager in reset may change its write
  data as soon as `hresetn` falls, before the unit's registers see the
  reset, so a fall up to about 100 ps before that edge wrote the manager's
  reset data (0) into `CONTROL` or a descriptor, and `CONTROL.enable` could
  fall under `hresetn` alone. The transfer registers now load once, at the
  first edge of the data phase, and a write's request rises one hclk edge
  later, by which time the asserted reset has reached every hclk register.
  Writes take one more wait state (interface, section 5.1). The skew bench
  writes `CONTROL`, `COLUMNS` and two descriptors with `hresetn` falling
  90, 60 and 30 ps before each of the first four edges of the data phase
  (`make unit-skew`). The layouts of run r31 carry this fault and are
  withdrawn, and run r32 laid the releases out again with the mend.

Releases 1.5, 1.6 and 1.7 are each a full layout of `rtl/` in `make signoff`, which
synthesizes once, lays out 1.5 and then 1.6 in one stream and 1.7 beside
it, takes 1.5's final DEF as the reference of ports, pins, pin order and
outline for 1.6 and 1.7 (`make grade-start`, `make compact-start`), runs
each release's own checks (`make base-final-checks`, `grade-final-checks`,
`compact-final-checks`) and power checks, and signs each off with
`signoff/r2c.toml`, `r2c_1g.toml` and `r2c_compact.toml`. The three share:

- `CONTROL[1]` (`sram_clock_on`, reset 0) holds every SRAM clock gate open
  while it is 1, at once and while rows flow, and reads 0 and acts nowhere in
  `test_mode` (interface, section 5.2). Software use and power are in
  `doc/integration.rst`. `REVISION` reads 0x5232_1500: full-layer revision
  1.5, metal revision 0. The spare clusters and the metal revision bits are
  in place for a later metal-only change (specification, section 10).
- The testbench judges the two asynchronous clocks at any phase
  (specification, section 11.2): `hclk` runs at 2.224 ns, so its phase
  against `core_clk` moves through the whole period in every run, and near
  edges are decided from the simulated order with a 25 ps window at a
  synchronizer (interface, section 6.1). The bench keeps the twelve runs
  that sign-off allows. Five more runs are the sign-off configurations'
  extra bench, which coverage and mutants run (not at a release): the four
  of the mends, and `both_reset` with the nine-pass `wide` case cut by the
  resets and the `deep` case after them, which needs the first pass after a
  core reset to reach every walker and the builder (specification, section
  3.3). `tb/run.sh` and `make bench` run all seventeen.
- Own checks on each final database, each with its bad inputs: clock
  report, Vt mix and SLVT count, utilization, hold buffers, floorplan and
  scan targets, spares and metal revision bits, scan flush and capture,
  the SRAM clock gates and `REVISION` at gate level, the four-state check,
  the pin order and abstract against the committed views, and the views
  read back.

Release 1.5 is release 1.2.1's function and settings at 900 MHz in 1.2's
outline, pins and floorplan (`flow/config.mk`), and its views are in
`views/`. Release 1.6 is built from a copy that `make grade-source` writes
into `build/grade/src` (`rtl/` and `tb/` with a design description that
gives `core_clk` at 1.000 ns) with its own constraints
(`constraints/r2c_1g_*.sdc`), settings (`flow/config_1g.mk`), targets
(`grade/`) and views (`views/release_1.6/`). It keeps 1.3's hold stage
after routing (`grade/hold_moves.tcl`), which takes out every hold buffer
whose worst setup path lies within 40 ps of the limit where hold keeps 15
ps without it, and an M6 routing reserve of 5 % (`flow/fastroute_1g.tcl`,
run r31), which the main flow has kept too since run r32. Release 1.7 lays the main synthesis netlist out in 1.4's outline
(`flow/config_compact.mk`, `compact/`, `views/release_1.7/`), derived in
specification section 12, with 1.4's pin pitch, routing reserves and SRAM
clock window.

The metal-only change of release 1.2.1 (`eco/`: the RTL and bench patches,
the layout edits, the used spares, the start hash, its make targets and
checks, and `signoff/r2c_eco.toml`) is no longer needed and stays outside
the build and CI. It runs at commit bb3c442 (`make signoff-1.2.1` there),
as does 1.3's and 1.4's build from the patched copy (`make signoff-1.3`,
`make signoff-1.4`) and 1.2's own sign-off (`make signoff-1.2`). To rebuild
1.1, check out 8ed5f1d (or 045c4e0 for the design alone) and run `make
signoff`; for 1.0, d73c0d0. On those commits the lock check reports the
locked files of their day.

Open, and listed here rather than in sign-off:

- The unit benches in `tests/unit` other than the skew bench are not run in
  CI and do not pass on the present RTL: `ahb_tb` expects `REVISION` 1.2,
  `r2c_rowbuf_tb` does not build without the `sram_clock_on` input,
  `wrappers_tb` fails, and the ingest bench fails its six hand-over rate
  runs (`workload_handover_1` to `_6`), in which the bank comes back 1 to 6
  cycles late and the input stalls 5 to 40 cycles (design review R12).
  `tests/unit/run.sh` runs them all with the skew bench.
- The skew bench models the flops that see a reset early and those that see
  it late as two whole copies of the unit, so a set mixed flop by flop is
  only printed, not simulated. On the core side it tries the fall at the
  acknowledge edge, which for a descriptor access is the schema answer's
  edge, not its decode edge, and the first two accesses' answers are equal
  in both copies, so they cannot show a difference.
- `config_race` sweeps the spacing of a write and a row beat in whole
  `core_clk` cycles, with the phase drift of the bench as the only finer
  step, and hits the decode edge once per kind of write. Its GROUP and
  COLUMNS tries passed on the unmended RTL as well. The messages of the
  bench's built cases name an `expect.hex` line, which is the position in
  the built list, as no such file exists.
- The wait states and the idle bound of interface sections 5.1 and 5.2 are
  derived from the RTL. A probe on the twelve bench runs, not committed,
  saw at most 6 and 7 wait states on a quiet bus and 7 and 9 after another
  access, and 1 or 2 cycles to idle, on the RTL before the write-data mend,
  which adds one wait state to a write; it was not repeated on the present
  RTL.
- The skew bench's bus-reset writes model the manager's write data going to
  0 20 ps after `hresetn` falls and the unit's hclk flops seeing the reset
  100 ps after the fall, all at once. How far apart the flops see it in a
  layout is bounded by the own check `reset-paths` (specification,
  section 2), not simulated.
- `reset-paths` bounds the core reset past its synchronizer by two
  `core_clk` periods, not one, on the reasoning of the specification,
  section 2, which no bench tests. Against one period, as the port's
  `set_max_delay` reads when the clear arcs are followed, 1.6 lacks
  92.6 ps and 1.7 15.2 ps at SS on the r32 layouts (1.5 +0.1 ps).
- The hold stage (`grade/hold_moves.tcl`) only considers hold buffers of
  the `BUF` kind, so a delay cell (`HB*`) on a setup-critical segment would
  stay. In 1.6 the closest to the setup limit is `hold18031` (BUF, +29.1
  ps, flow's extraction), which the stage kept. The stage reroutes its nets with the main flow's
  routing reserves (`flow/fastroute.tcl`), not 1.6's or 1.7's own.
- In 1.7 the M6 reserve of 10 % gives the same capacity as 15 %, since an
  edge's 8 tracks round to 7 at both (found on 1.6 in run r31).
- 1.6 has 3,966 hold buffers, 1.5 2,890 and 1.7 3,196 in r32 (3,246,
  3,665 and 3,755 in r31), against 3,163 in 1.2.1; the shift between the
  classes was not traced. In r31 row bank 5 of 1.5 was clocked 3.0 ps after
  its walker at FF, the smallest lag of 1.5, which was not read again in
  r32. In r32 the smallest lag of 1.6 is 7.9 ps at FF (specification,
  section 11).
- The flow's own timing reads a few ps worse than sign-off's on most path
  classes, because the router's extraction gives more wire delay (2.3 to
  11.5 ps in runs r27 and r29 on release 1.4); it was not measured again in
  r31.
- The strips' wire widths in specification section 12.2 count nets with a
  cell pin in a strip and leave out port nets, which the routing reserves
  made up for (run r28). The router's region adjustment, tried over the
  SRAMs to keep a smaller reserve there, took capacity away instead (228
  edges over, run r27) and was not used.
- CI does not reach the requirements' 20 minutes. A clean clone of
  1c951d9 and an empty HOME passed 10 of 10 steps in 1,465 s on cores 0
  to 14 with the machine to itself; its longest lane is the testbench with
  coverage and mutants (1,464 s on ten cores). A clean clone of 8d39dbb,
  the first with the extra bench's fifth run, passed in 1,570 s the same
  way (28 of 30 and 20 of 20 mutants caught). A clean clone of eaaf0af
  passed in 2,033 s the same way (run r34). A clean
  clone of a98a582 took 2,726 s at the lowest priority beside the layouts
  and a sign-off run of r33. Before, on eight cores
  alone, a clean clone of 8ecc61e passed in 848 s, and on four cores one of
  fd9090f in 27.2 minutes.
  Checks that left CI and the targets that still run them: the flow to
  global placement of 1.5 with the floorplan check (`make ci-flow`), its
  early sign-off (`make early`) and the equivalence of its placed netlist
  (`make equivalence`); CI runs them on 1.7.
- The grade's design description keeps the main flow's SDC name
  (`constraints/r2c_func.sdc`), which sign-off notes; its modes name the
  grade's own constraints, which it times.
- In the testbench's core-reset window sweep, a try whose handshake starts
  within 25 ps of a `core_clk` edge has its edge N - 2 widened by one hclk
  cycle on each side (about 5 % of tries), because its answer's crossing can
  then move by a cycle over a few ps of phase that the references miss. At
  1.000 ns the descriptor write's references disagree for more tries, so
  more of its tries are judged by the bracket than in the other kinds.
- The simulator's waveform dump fails with an internal error on this
  testbench, so the diagnosis of the -185 ps case of run r21 rests on a
  text trace of the ports and the handshake (bench commit ff6ef00).
- The scan capture test observes the 64 staging and 37 register gates, each
  in one state per pattern; the 19 SRAM gates have no flop behind them and
  are checked only by their netlist trace to `scan_en`. No pattern
  generation is run. `CONTROL.sram_clock_on` is the field work-around for a
  faulty SRAM gate enable, and the gate-level SRAM clock check of each
  release shows that it reaches all 19 macro clocks.
- Walk control clears its record of the pass's takers at a core reset and
  at a schema write. The extra bench's `both_reset` run on `wide` and `deep`
  fails without the clear at a reset; the clear at a schema write has no
  test, because such a write acts only while idle, when no taker holds the
  offer, which is reasoning only (design review, section 5).
- Mutants 14 and 16 of the draw were set aside by sign-off's own rule and
  drawn again. The survivors 19 and 28 have proofs in `tests/proofs`, which
  run on `rtl/` with the schema store's `sram_clock_on` tied to 0, so the
  proof of 19 does not cover the bit held at 1.
- The four-state check (`scripts/xcheck.py`) watches six control outputs
  only, so it passes a netlist whose `sram_clock_on` stays unknown until a
  CONTROL write; the gate-level SRAM clock checks catch that netlist.
- The drop is analysed with `sram_clock_on` at 0 only.
- The views check waives up to 6 ps more hold of `row_tvalid` and up to
  9 ps more of `col_tready` in the two shift models than the block's own
  timing (`doc/integration.rst`). Release 1.6's r32 models needed the second
  (+8.23 ps at SS, +4.52 ps at FF), whose cause in the model writer was not
  traced; no r32 model needed the first.
- Sign-off's structure and logic checks raise nothing on the spare cells, so
  the configurations name none of them.
- Sign-off's DRC deck on ASAP7 checks a fifth of the die's 10 um windows,
  drawn by seed, while the router's own check covers every wire (0
  markers).
- The equivalence in CI (`make compact-equivalence`) proves release 1.7's
  placed netlist equal to the RTL in the equivalence checker's settled
  mode, with `scan_en` and `test_mode` at 0, `scan_out` left out and the
  SRAMs compared at their pins. It does not prove scan mode, the first
  ticks after power-up or the routed netlist; sign-off's equiv and rtl
  checks cover the routed netlists.
- The design is 88,969 cells against the plan's first estimate of 50,000
  (specification, section 6), under the 100,000 ceiling.

### Hand-off views

`make views` builds every view of release 1.5 from its final database into
`build/flow/views/`, `make grade-views` those of 1.6 into
`build/grade/flow/views/` and `make compact-views` those of 1.7 into
`build/compact/flow/views/`. `make views-update`, `grade-views-update` and
`compact-views-update` copy the committed ones into `views/`,
`views/release_1.6/` and `views/release_1.7/`, which sign-off holds equal
to a fresh build. The abstracts and pin orders are byte for byte those of
1.2.1, 1.3 and 1.4, whose ports, pins and outlines they keep. `make
views-check` and the releases' own checks read them back against the
routed block. How the top must use them is in `doc/integration.rst`, and
the Vt mix and clock tree figures are in `doc/handoff.rst`.

| View                              | Built as                                                                         | Committed                 |
|-----------------------------------|----------------------------------------------------------------------------------|---------------------------|
| Abstract (LEF)                    | `build/flow/views/r2c.lef`                                                       | `views/r2c.lef`           |
| Timing models, func at SS, TT, FF | `build/flow/views/r2c_func_*.lib`                                                | `views/r2c_func_*.lib`    |
| Timing models, shift at SS, FF    | `build/flow/views/r2c_shift_*.lib`                                               | `views/r2c_shift_*.lib`   |
| Pin order                         | `build/flow/views/r2c_pin_order.csv`                                             | `views/r2c_pin_order.csv` |
| Netlist, SPEF, SDC by mode, GDS   | `build/flow/views/r2c.v`, `r2c.spef`, `r2c_func.sdc`, `r2c_shift.sdc`, `r2c.gds` | no                        |
| Release 1.6, every view above     | `build/grade/flow/views/`                                                        | `views/release_1.6/` (LEF, Liberty, pin order) |
| Release 1.7, every view above     | `build/compact/flow/views/`                                                      | `views/release_1.7/` (LEF, Liberty, pin order) |

## RTL freeze

The RTL is frozen at commit `c5ab9dc`, the last that touches `rtl/`
(full-layer revision 1.5: the four mends, on the function of release 1.2.1
folded into `rtl/` by commit c1bbda3; the first three by commit c617abf). Release 1.2 was frozen at `d92ed85`,
1.1 at `d89668a` and 1.0 at `f5cb5b8`. Later RTL changes need a reason from
a report, a review or a failing test, written in the commit.

## Repository

| Folder         | Contents                                                                                                                      |
|----------------|-------------------------------------------------------------------------------------------------------------------------------|
| `doc/`         | specification, interface, integration notes, hand-off note, design review                                                     |
| `rtl/`         | SystemVerilog RTL, one module per file                                                                                        |
| `model/`       | reference model and the generator of the test cases                                                                           |
| `tb/`          | self-checking top-level testbench and the SRAM models                                                                         |
| `tests/`       | generated test cases, unit testbenches and the reset skew bench, mutant proofs, bad inputs of the own checks, scan capture bench |
| `grade/`       | release 1.6, the 1 GHz grade: the copy's make targets, its layout and own-check targets, the hold stage, the path-class report and the bad netlists of its checks |
| `compact/`     | release 1.7, the compact derivative: its layout targets on the main netlist, own checks, CI targets and the strip and congestion reports |
| `eco/`         | release 1.2.1's metal-only change, outside the build and CI (it runs at commit bb3c442)                                        |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow; the 1 GHz grade's in `r2c_1g_*.sdc`                                             |
| `flow/`        | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, routing                                               |
| `scripts/`     | own checks of every release (floorplan, clocks, SLVT, utilization, hold buffers, scan flush, X check, SRAM clocks, REVISION, views), hand-off tables, pictures and CI |
| `views/`       | committed abstract, timing models and pin order of release 1.5; 1.6's in `views/release_1.6/`, 1.7's in `views/release_1.7/` |
| `signoff/`     | sign-off configurations and the locked limits; `r2c_eco.toml` is release 1.2.1's, outside the build                           |
| `runs/`        | run table and records, layout pictures, drop maps, `signoff.csv`                                                              |
| `tools/`       | all that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst`                             |

## Use

The project needs the installed `signoff` command, which is its sign-off,
together with Verilator, OpenROAD-flow-scripts, OpenROAD, KLayout, Yosys with
SymbiYosys, Python 3 and the programs listed in `tools/README.rst`. Every
result goes under `build/`.

| Command        | What it does |
|----------------|--------------|
| `make ci`      | the test command, in lanes side by side on cores of their own: model self-test and cases, the testbench with coverage and mutants on `signoff/r2c.toml`, the 1 GHz grade's testbench, release 1.7's flow to global placement with its floorplan check, equivalence of its placed netlist with the RTL and its early sign-off, the mutant proofs and the AHB reset skew bench; each step's time goes to `build/ci/times.txt` |
| `make bench`   | every testbench run in Verilator, the extra bench's five runs included |
| `make place`   | synthesis, floorplan and placement of release 1.5 |
| `make signoff` | every current release in one run: synthesizes once, lays out 1.5, 1.6 and 1.7, writes their views, runs each release's own checks, `signoff run` on `signoff/r2c.toml`, `r2c_1g.toml` and `r2c_compact.toml`, and the power checks, with a verdict per release and one overall; the three sign-off runs go one after another, and the whole took 3 h 9 min on 15 cores and up to 28.1 GB (run r35) |
| `make signoff-1.5`, `signoff-1.6`, `signoff-1.7` | one release alone; 1.6 and 1.7 build 1.5's layout first for their start DEF |
| `make base-final-checks` | every own check on release 1.5's final database, with its bad inputs (part of `make signoff`) |
| `make base-power` | release 1.5's power by unit and sign-off's power with `sram_clock_on` at 1 (after `make signoff`) |
| `make unit-skew` | the bench of two copies of the AHB unit whose reset falls just before and just after the launch or acknowledge edge, and of writes under an AHB reset that clears the manager's write data |
| `make views`   | the hand-off views of release 1.5's final database |
| `make proofs`  | the proofs that mutants of the sign-off draw change no output |
| `make power-breakdown` | sign-off's power of the final layout by class, unit, type and Vt, with each SRAM's and clock gate's enabled share (after `make signoff`) |
| `make cells-picture`   | a picture of the routed block's macros, cells and clock gates without wires |
| `make spares-check`   | the spare clusters against their plan, their reach over the logic and the metal revision bits, on the final database (`spares-check-bad` shows it failing on bad copies) |
| `make scan-capture`   | one capture edge with `scan_en` low between a full scan load and unload, which checks that flops behind closed gates hold (`scan-capture-bad` shows it failing with a gate's test enable on `test_mode`) |
| `make bench-random-start` | every testbench run from a random start state of the RTL (`SEED=N`) |
| `make grade-source`   | release 1.6's copy of the RTL and bench with `core_clk` at 1 GHz (`signoff run signoff/r2c_1g.toml --only lock,design,bench` judges its bench) |
| `make grade-cts`      | release 1.6's synthesis at 1,000 ps, placement on 1.5's floorplan and clock tree, with timing by path class and the hold buffers near the setup limit |
| `make grade-finish`   | release 1.6 to its final database: routing, the hold stage, the ECO on the routed database, finishing, and timing by path class on extracted wires |
| `make grade-final-checks` | every own check on the grade's final database, with its bad inputs (part of `make signoff`) |
| `make grade-views`    | the hand-off views of the grade (`grade-views-update` copies them into `views/release_1.6/`) |
| `make grade-power`    | the grade's power by unit and sign-off's power with `sram_clock_on` at 1 (after `make signoff`) |
| `make grade-routed-pictures` | the routed and cells pictures of the grade's final database |
| `make compact-place`  | release 1.7's floorplan and placement on the main netlist, with the floorplan check, timing by path class and the placed picture (`compact-picture`) |
| `make compact-finish` | release 1.7 to its final database: clock tree, routing, the hold stage, the ECO, finishing and timing by path class |
| `make compact-channels` | cell area, density and vertical wire demand by strip of release 1.7 and of 1.5 (`COMPACT_STAGE=placed` or `routed`) |
| `make compact-congestion-map` | the share of tracks that release 1.7's global route takes, by tile, as a picture |
| `make compact-final-checks` | every own check on release 1.7's final database, with its bad inputs (part of `make signoff`) |
| `make compact-views`  | the hand-off views of release 1.7 (`compact-views-update` copies them into `views/release_1.7/`) |
| `make compact-power`  | release 1.7's power and drop with `sram_clock_on` at 0, its power by unit, and its power with the bit at 1 |
| `make cases`   | regenerates the test cases from the reference model |

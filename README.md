# r2c: row-to-columnar converter

`r2c` converts binary rows from the DMA engine of a query-offload accelerator
into nested columns for its filter engine. Rows arrive on a 256-bit
AXI4-Stream and are written into an eight-bank row buffer. Four walkers read
them back and extract the leaf columns of the schema in passes of sibling
leaves. A column builder packs leaf values, list offsets and validity bits
into 16-word blocks, and a drain sends each block as one packet on a second
256-bit AXI4-Stream. The schema and the control registers are loaded over a
32-bit AHB-Lite port. The block is built flat in ASAP7 with RVT and LVT cells
only (no SLVT), at 900 MHz at the SS corner, with 19 SRAM macros.

<img src="runs/r17_routed.png" alt="Routed layout of run r17" width="240"> <img src="runs/r17_cells.png" alt="Macros, placed cells, clock gates and spare clusters of run r17, without wires" width="240">

The left picture shows the routed block of run r17 with its supply mesh. The
right one shows only its cells: the 19 macros (blue, pin edge red), the placed
standard cells (grey), the 120 clock gates (orange), the 40 spare clusters
(green) and the metal revision bits (purple), with the ports on the die edges.

**Status: signed off, release 1.2.** Run r17 (`runs/r17_release.rst`)
rebuilt the block in a fresh clone with an empty build folder. `make signoff
SIGNOFF_FLAGS=--record` on commit bea2dd1 ended SIGNOFF PASS (29 checks
passed; frozen, antenna, levels, faults and record not applicable) with the
own checks passing, and `signoff run signoff/r2c.toml --release` on commit
9528752, which adds the recorded figures, passed the release bars (SIGNOFF
PASS, 30 checks). Nothing is open in
sign-off, so neither `signoff/pending` nor `tb/pending` exists. The own views
check waives one figure on the cautious side (below).

## Targets and results

Each figure names the run that made it. Runs r03 to r18 are recorded in
`runs/` (table in `runs/README.rst`). Every figure below comes from r17 on
commit bea2dd1, unless the run column names another run.

| Target                                | Limit                    | Result                              | Run |
|---------------------------------------|--------------------------|-------------------------------------|-----|
| Rate on the reference workload        | at most 4.0 cycles/row   | 4.0 cycles/row                      | r17 |
| Walker reads per reference row        | 8                        | 8.0                                 | r17 |
| Testbench runs                        | all pass                 | 12 of 12 (16 items)                 | r17 |
| Line and branch coverage              | at least 90 % and 1.1's  | 99.9 %, 98.6 %                      | r17 |
| Mutants caught, all and control       | 26 of 30, 14 of 20       | 28 of 30, 20 of 20                  | r17 |
| Setup and hold, every corner and mode | slack at least 0         | +49.5 ps, +11.3 ps                  | r17 |
| W1 and W2 (walker and row bank) at SS | slack at least 0         | +65.7 ps, +31.7 ps                  | r17 |
| core_clk insertion delay, SS and FF   | at most 350 ps           | 316.2 ps, 179.2 ps                  | r17 |
| core_clk skew, SS and FF              | at most 80 ps            | 67.0 ps, 35.2 ps                    | r17 |
| SLVT instances                        | 0                        | 0 (RVT 89.0 %, LVT 11.0 %)          | r17 |
| Starting utilization                  | 52 %                     | 52.5 % (53.4 % final), spares in    | r17 |
| Outline, frozen at RTL freeze         | die at most 56,142.2 um2 | die 193.968 x 289.440 um, 1.50:1    | r17 |
| Signals on M1 to M7                   | M7 at most               | M2 to M7                            | r17 |
| Global-route overflow, router markers | 0                        | 0, 0                                | r17 |
| Cells after synthesis                 | ceiling 100,000          | 88,350                              | r17 |
| Spare cells                           | about 1 % of the logic   | 900 in 40 clusters, 150 ties, 110.1 um2 | r17 |
| Spare reach                           | at most 30 um            | 28.0 um                             | r17 |
| Hold buffers                          | about 3,000 (plan)       | 3,163                               | r17 |
| Static IR drop, VSS and VDD           | at most 3 %              | 1.21 %, 1.53 %                      | r17 |
| Power, func at TT on the workload     | at most 120.0 mW         | 105.5 mW (estimate)                 | r17 |
| Power of the logic cells alone        |                          | 32.3 mW (31.5 mW at 1.1)            | r17 |
| Whole sign-off run, release           | SIGNOFF PASS             | PASS (29 checks), release PASS (30) | r17 |
| Metal-only rehearsal (not released)   | SIGNOFF PASS, frozen     | PASS (29 checks), 0 cells changed, 5 nets rerouted, REVISION 0x5232_1201 | r18 |

The power and drop figures rest on the SRAMs' typical-only Liberty and are
estimates. The power figure holds 51.5 mW of fixed macro power from the
specification, and 21.7 mW of SRAM power that the SRAM clock gates of 1.1
brought down from 48.8 mW on the kit's Liberty, which charges an SRAM's
internal power on every clock edge whatever its enable. Every logic cell has
a unit in `make power-breakdown` (`doc/handoff.rst`, section 4).

## Releases

Each release is named by the commit of its figures and the commit of its
documents. Tags are not used. The commit after bf43f23 only writes its name
into this table.

| Release | Figures of | Documents of | Run | Power    | What changed                                                                                                                              |
|---------|------------|--------------|-----|----------|-------------------------------------------------------------------------------------------------------------------------------------------|
| 1.0     | a054baa    | d73c0d0      | r13 | 135.4 mW | first sign-off of the block                                                                                                               |
| 1.1     | 045c4e0    | 8ed5f1d      | r15 | 104.7 mW | SRAM and ingest staging clock gates; value banks facing east; floorplan, scan flush and views checks mended; power breakdown and its goal |
| 1.2     | bea2dd1    | bf43f23      | r17 | 105.5 mW | full-layer revision: spare clusters, metal revision bits in a REVISION register, gate test enables on scan_en, core-reset window stated, metal-only ECO set-up |

Release 1.2 opens every layer for the last time. Its base layers are then
taken as fixed, and a later change of the function is made in the metal
layers only (specification, section 10):

- 40 clusters of spare cells (900 cells and 150 ties, 1 % of the logic) on
  a grid over the core, fixed before the logic is placed and kept by every
  stage, within 30 um of every logic cell (`make spares-check`).
- A read-only `REVISION` register at 0x024 (interface, section 5.2) with
  the block identity 0x5232, full-layer revision 1.2 and an 8-bit metal
  revision, whose bits are kept tie pairs that a metal change rewires.
- Every clock gate's test enable now comes from `scan_en`, so a stuck gate
  enable shows in capture (design review C3, E6); `make scan-capture` shows
  it at gate level.
- The core-reset access window is stated in the interface (section 5.3) and
  swept by the testbench in 74 ps steps (design review E1).
- The row buffer's `read_write_apart` assertion has its reset qualifier, and
  `make bench-random-start` runs every bench run from a random state.
- The power breakdown gives every logic cell a unit.
- A metal-only change is set up and rehearsed (`make eco-rehearsal`,
  `make eco-signoff`, run r18), outside `make signoff` and the release.

The testbench and its cases are no longer locked. Every run and check of
1.1's bench stands, and `git diff --stat 8ed5f1d -- tb tests` is given with
its reasons in `runs/r17_release.rst`.

To rebuild 1.1, clone the repository, check out 8ed5f1d (or 045c4e0 for the
design alone) and run `make signoff`. To rebuild 1.0, check out d73c0d0. On
those commits the lock check reports the locked `tb/pending` of their day,
which the lock no longer holds; every other check judges them as their runs
did.

Open, and listed here rather than in sign-off:

- The SRAM clock gates' power gain is an estimate that rests on the kit's
  Liberty (above).
- The scan capture test observes the 64 staging and 37 register gates, each
  in one state per pattern; the 19 SRAM gates have no flop behind them and
  are checked only by their netlist trace to `scan_en`. No pattern
  generation is run.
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
- The equivalence in CI (`make equivalence`) proves the placed netlist equal
  to the RTL in the equivalence checker's settled mode, with `scan_en` and
  `test_mode` at 0, `scan_out` left out and the SRAMs compared at their
  pins. It does not prove scan mode, the first ticks after power-up or the
  routed netlist; sign-off's equiv and rtl checks cover the routed netlist.
- The design is 88,350 cells against the plan's first estimate of 50,000
  (specification, section 6), under the 100,000 ceiling.

### Hand-off views

`make views` builds every view from the final database into
`build/flow/views/`; `make views-update` copies the committed ones into
`views/`, and sign-off holds those equal to a fresh build. `make views-check`
reads them back against the routed block. How the top must use them is in
`doc/integration.rst`, and the Vt mix and clock tree figures are in
`doc/handoff.rst`.

| View                              | Built as                                                                         | Committed                 |
|-----------------------------------|----------------------------------------------------------------------------------|---------------------------|
| Abstract (LEF)                    | `build/flow/views/r2c.lef`                                                       | `views/r2c.lef`           |
| Timing models, func at SS, TT, FF | `build/flow/views/r2c_func_*.lib`                                                | `views/r2c_func_*.lib`    |
| Timing models, shift at SS, FF    | `build/flow/views/r2c_shift_*.lib`                                               | `views/r2c_shift_*.lib`   |
| Pin order                         | `build/flow/views/r2c_pin_order.csv`                                             | `views/r2c_pin_order.csv` |
| Netlist, SPEF, SDC by mode, GDS   | `build/flow/views/r2c.v`, `r2c.spef`, `r2c_func.sdc`, `r2c_shift.sdc`, `r2c.gds` | no                        |

## RTL freeze

The RTL is frozen at commit `d92ed85`, the last that touches `rtl/` (release
1.2: gate test enables, the REVISION register and the assertion's reset
qualifier; 1.1 was frozen at `d89668a` and 1.0 at `f5cb5b8`). Later RTL changes
need a reason from a report, a review or a failing test, written in the
commit.

## Repository

| Folder         | Contents                                                                                                                      |
|----------------|-------------------------------------------------------------------------------------------------------------------------------|
| `doc/`         | specification, interface, integration notes, hand-off note, design review                                                     |
| `rtl/`         | SystemVerilog RTL, one module per file                                                                                        |
| `model/`       | reference model and the generator of the test cases                                                                           |
| `tb/`          | self-checking top-level testbench and the SRAM models                                                                         |
| `tests/`       | generated test cases, unit testbenches, mutant proofs, bad inputs of the own checks, scan capture bench                       |
| `eco/`         | the rehearsed metal-only change: RTL and bench patch, layout edits, make targets and the REVISION read                        |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow                                                                                |
| `flow/`        | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, routing                                               |
| `scripts/`     | own checks (floorplan, clocks, SLVT, utilization, hold buffers, scan flush, X check, views), hand-off tables, pictures and CI |
| `views/`       | committed abstract, timing models and pin order                                                                               |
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
| `make ci`      | the test command: model self-test and cases, sign-off of the testbench with coverage and mutants, flow to global placement with its checks, equivalence of the placed netlist with the RTL, the mutant proofs, early sign-off |
| `make bench`   | every testbench run in Verilator                                                                                                                                                                                              |
| `make place`   | synthesis, floorplan and placement                                                                                                                                                                                            |
| `make signoff` | rebuilds to GDS and the views, runs the own checks and `signoff run signoff/r2c.toml`                                                                                                                                         |
| `make views`   | the hand-off views of the final database                                                                                                                                                                                      |
| `make proofs`  | the proofs that three mutants of the sign-off draw change no output                                                                                                                                                           |
| `make power-breakdown` | sign-off's power of the final layout by class, unit, type and Vt, with each SRAM's and clock gate's enabled share (after `make signoff`)                                                                              |
| `make cells-picture`   | a picture of the routed block's macros, cells and clock gates without wires                                                                                                                                            |
| `make spares-check`   | the spare clusters against their plan, their reach over the logic and the metal revision bits, on the final database (`spares-check-bad` shows it failing on bad copies) |
| `make scan-capture`   | one capture edge with `scan_en` low between a full scan load and unload, which checks that flops behind closed gates hold (`scan-capture-bad` shows it failing with a gate's test enable on `test_mode`) |
| `make bench-random-start` | every testbench run from a random start state of the RTL (`SEED=N`) |
| `make eco-rehearsal`  | the metal-only change of `eco/` on the routed 1.2 database, with the REVISION read of both netlists (`eco-checks-bad` shows its checks failing on bad inputs) |
| `make eco-signoff`    | `signoff run signoff/r2c_eco.toml` on the rehearsal; not part of `make signoff` or the release |
| `make cases`   | regenerates the test cases from the reference model                                                                                                                                                                           |

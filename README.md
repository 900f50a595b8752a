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

<img src="runs/r15_routed.png" alt="Routed layout of run r15" width="240"> <img src="runs/r15_cells.png" alt="Macros, placed cells and clock gates of run r15, without wires" width="240">

The left picture shows the routed block of run r15 with its supply mesh. The
right one shows only its cells: the 19 macros (blue, pin edge red), the placed
standard cells (grey) and the 120 clock gates (orange), with the ports on the
die edges.

**Status: signed off, release 1.1.** Run r15 (`runs/r15_release.rst`)
rebuilt the block in a fresh clone with an empty build folder. `make signoff
SIGNOFF_FLAGS=--record` on commit 045c4e0 ended SIGNOFF PASS (29 checks
passed; frozen, antenna, levels, faults and record not applicable) with the
own checks passing, and `signoff run signoff/r2c.toml --release` on commit
dec1c1f, which adds the recorded figures, passed the release bars (SIGNOFF
PASS, 30 checks). Nothing is open in sign-off, so `signoff/pending` does not
exist, and the locked `tb/pending` row covers no open item.

## Targets and results

Each figure names the run that made it. Runs r03 to r15 are recorded in
`runs/` (table in `runs/README.rst`). Every figure below comes from r15 on
commit 045c4e0, unless the run column names r13 (release 1.0).

| Target                                | Limit                    | Result                           | Run |
|---------------------------------------|--------------------------|----------------------------------|-----|
| Rate on the reference workload        | at most 4.0 cycles/row   | 4.0 cycles/row                   | r15 |
| Walker reads per reference row        | 8                        | 8.0                              | r15 |
| Testbench runs                        | all pass                 | 12 of 12 (16 items)              | r15 |
| Line and branch coverage              | at least 90 %            | 99.9 %, 98.6 %                   | r15 |
| Mutants caught, all and control       | 26 of 30, 14 of 20       | 27 of 30, 20 of 20               | r15 |
| Setup and hold, every corner and mode | slack at least 0         | +63.9 ps, +14.0 ps               | r15 |
| W1 and W2 (walker and row bank) at SS | slack at least 0         | +75.2 ps, +61.7 ps               | r15 |
| core_clk insertion delay, SS and FF   | at most 350 ps           | 319.6 ps, 191.4 ps               | r15 |
| core_clk skew, SS and FF              | at most 80 ps            | 55.0 ps, 28.3 ps                 | r15 |
| SLVT instances                        | 0                        | 0 (RVT 93.3 %, LVT 6.7 %)        | r15 |
| Starting utilization                  | 52 %                     | 52.1 % (53.2 % final)            | r15 |
| Outline, frozen at RTL freeze         | die at most 56,142.2 um2 | die 193.968 x 289.440 um, 1.50:1 | r15 |
| Global-route overflow, router markers | 0                        | 0, 0                             | r15 |
| Cells after synthesis                 | ceiling 100,000          | 86,927                           | r15 |
| Hold buffers                          | about 3,000 (plan)       | 3,234                            | r15 |
| Static IR drop, VSS and VDD           | at most 3 %              | 1.38 %, 1.32 %                   | r15 |
| Power, func at TT on the workload     | at most 120.0 mW (1.1)   | 104.7 mW (estimate)              | r15 |
| Power of the logic cells alone        |                          | 31.5 mW (35.1 mW at 1.0)         | r15 |
| Power at release 1.0                  |                          | 135.4 mW (estimate)              | r13 |
| Whole sign-off run, release           | SIGNOFF PASS             | PASS (29 checks), release PASS   | r15 |

The power and drop figures rest on the SRAMs' typical-only Liberty and are
estimates. The power figure holds 51.5 mW of fixed macro power from the
specification. Of the 30.7 mW saved since 1.0, 27.1 mW comes from the SRAM
clock gates and rests on the kit's Liberty, which charges an SRAM's internal
power on every clock edge whatever its enable, where a real SRAM draws less
while deselected. The other 3.6 mW comes from the ingest's staging gates
(`runs/r15_release.rst`, section 2).

## Releases

Each release is named by the commit of its figures and the commit of its
documents. Tags are not used. The commit after 8ed5f1d only writes its name
into this table.

| Release | Figures of | Documents of | Run | Power    | What changed                                                                                                                              |
|---------|------------|--------------|-----|----------|-------------------------------------------------------------------------------------------------------------------------------------------|
| 1.0     | a054baa    | d73c0d0      | r13 | 135.4 mW | first sign-off of the block                                                                                                               |
| 1.1     | 045c4e0    | 8ed5f1d      | r15 | 104.7 mW | SRAM and ingest staging clock gates; value banks facing east; floorplan, scan flush and views checks mended; power breakdown and its goal |

Release 1.1 rests on the breakdown of 1.0 (`runs/r13_power_breakdown.rst`):
every SRAM was clocked in every cycle while enabled in 1 to 65 % of them, and
the ingest's 5,525 flops had no clock gate. Each SRAM's clock now passes a
gate enabled by its own chip enable, and each of the ingest's 64 staging
entries has a gate opened from registers only. The trial layouts (r14) also
showed that the floorplan check had passed four value banks and a validity
bank of 1.0 whose logic lies on their far side, through the shared clock net;
those macros now face east. Vt swaps and downsizing on the routed database
were tried and not kept, as they gave 0.05 mW for 33 ps of setup slack.

To rebuild 1.0, clone the repository, check out d73c0d0 (or a054baa for the
design alone) and run `make signoff`. The locked files have since gained
`tb/pending`, so sign-off's lock check on that commit reports it missing;
every other check judges 1.0 as r13 did.

Open, and listed here rather than in sign-off:

- The SRAM clock gates' power gain is an estimate that rests on the kit's
  Liberty (above).
- The clock gates' test enable is `test_mode`, as the specification gives,
  which holds every gate open in capture, so a stuck gate enable cannot be
  observed by a scan pattern (design review C3). The project runs a scan
  flush through every chain but no pattern generation.
- The ingest unit bench fails its six hand-over rate runs
  (`workload_handover_1` to `_6`), in which the bank comes back 1 to 6
  cycles late and the input stalls 5 to 40 cycles (design review R12).
- The row buffer's `read_write_apart` assertion has no reset qualifier, so
  RTL runs from a random start stop on it before reset; sign-off's runs
  start from zero and do not meet it.
- By reading only, an access whose core acknowledge comes just before
  `core_rst_n` falls may be answered OKAY, where the interface document
  (section 5.3) asks for ERROR. The testbench is locked, so it has no test.
- Sign-off's DRC deck on ASAP7 checks a fifth of the die's 10 um windows
  (116 of 580 in r15, drawn by seed), while the router's own check covers
  every wire (0 markers). A marker in an unchecked window would not be seen.
- The equivalence in CI (`make equivalence`) proves the placed netlist equal
  to the RTL in the equivalence checker's settled mode: registers are free to
  be merged, copied or moved, outputs must agree after 4 ticks from any
  start, `scan_en` and `test_mode` are held at 0 and `scan_out` is left out,
  glitches on clocks and resets are not looked for, and the 19 SRAMs are
  compared at their pins. It does not prove scan mode, the first ticks after
  power-up, register-to-register pairing, or the routed netlist; sign-off's
  equiv and rtl checks cover the routed netlist in r15.
- The design is 86,927 cells against the plan's first estimate of 50,000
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

The RTL is frozen at commit `d89668a`, the last that touches `rtl/` (the
clock gates of release 1.1; 1.0 was frozen at `f5cb5b8`). Later RTL changes
need a reason from a report, a review or a failing test, written in the
commit.

## Repository

| Folder         | Contents                                                                                                                      |
|----------------|-------------------------------------------------------------------------------------------------------------------------------|
| `doc/`         | specification, interface, integration notes, hand-off note, design review                                                     |
| `rtl/`         | SystemVerilog RTL, one module per file                                                                                        |
| `model/`       | reference model and the generator of the test cases                                                                           |
| `tb/`          | self-checking top-level testbench and the SRAM models                                                                         |
| `tests/`       | generated test cases, unit testbenches, mutant proofs, bad inputs of the own checks                                           |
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
| `make cases`   | regenerates the test cases from the reference model                                                                                                                                                                           |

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

<img src="runs/r13_routed.png" alt="Routed layout of run r13" width="240">

**Status: signed off, release 1.0.** Run r13 (`runs/r13_release.rst`)
rebuilt the block in a fresh clone with an empty build folder. `make signoff
SIGNOFF_FLAGS=--record` on commit a054baa ended SIGNOFF PASS (29 checks
passed; frozen, antenna, levels, faults and record not applicable) with the
own checks passing. `signoff run signoff/r2c.toml --release` on commit
8670fdc, which adds the recorded figures, then passed the release bars with
SIGNOFF PASS (30 checks, the record among them). Nothing is open in
sign-off, so there is no `signoff/pending`.

## Targets and results

Each figure names the run that made it. Runs r03 to r13 are recorded in
`runs/` (table in `runs/README.rst`). Every figure below comes from r13 on
commit a054baa; the commits after it change documents and run records only.

| Target                                | Limit                    | Result                           | Run |
|---------------------------------------|--------------------------|----------------------------------|-----|
| Rate on the reference workload        | at most 4.0 cycles/row   | 4.0 cycles/row                   | r13 |
| Walker reads per reference row        | 8                        | 8.0                              | r13 |
| Testbench runs                        | all pass                 | 12 of 12 (16 items)              | r13 |
| Line and branch coverage              | at least 90 %            | 99.9 %, 98.6 %                   | r13 |
| Mutants caught, all and control       | 26 of 30, 14 of 20       | 27 of 30, 20 of 20               | r13 |
| Setup and hold, every corner and mode | slack at least 0         | +44.3 ps, +14.9 ps               | r13 |
| W2 (walker to row bank) at SS         | slack at least 0         | +51.8 ps                         | r13 |
| core_clk insertion delay, SS and FF   | at most 350 ps           | 280.6 ps, 169.7 ps               | r13 |
| core_clk skew, SS and FF              | at most 80 ps            | 26.5 ps, 17.9 ps                 | r13 |
| SLVT instances                        | 0                        | 0 (RVT 90.4 %, LVT 9.6 %)        | r13 |
| Starting utilization                  | 52 %                     | 53.3 % (54.0 % final)            | r13 |
| Outline, frozen at RTL freeze         | die at most 56,142.2 um2 | die 193.968 x 289.440 um, 1.50:1 | r13 |
| Global-route overflow, router markers | 0                        | 0, 0                             | r13 |
| Cells after synthesis                 | ceiling 100,000          | 94,402                           | r13 |
| Hold buffers                          | about 3,000 (plan)       | 2,700                            | r13 |
| Static IR drop, VSS and VDD           | at most 3 %              | 1.30 %, 1.35 %                   | r13 |
| Power, func at TT on the workload     |                          | 135.4 mW (estimate)              | r13 |
| Whole sign-off run, release           | SIGNOFF PASS             | PASS (29 checks), release PASS   | r13 |

The power and drop figures rest on the SRAMs' typical-only Liberty and are
estimates.

## Release 1.0

Version 1.0 is the commit that carries this README (tag `v1.0`). Its design
files, flow and configuration are those of commit a054baa, on which run r13
was made; the commits after it change only documents, run records and
`runs/signoff.csv`.

Closed in this release: the outline frozen in the flow settings and held by
the floorplan check; scan chains reordered by clock leaf after the tree
(hold buffers 7,314 to 2,700); the schema SRAM's grid, which brought the
drop from 2.82 % and 2.13 % to about 1.3 % on both rails; the five mutant
survivors of r11 (two caught by new bench checks, three proved unreachable
in `tests/proofs/`); the first transfer after each reset, stated in the
interface document (section 6.1) and checked to the edge; the r09
gate-level reset failure, traced to the bench (`runs/gatesim_core_reset.rst`);
the test cases and hand-off views held equal to a fresh build by sign-off's
rebuilt check.

Open, and listed here rather than in sign-off:

- The design is 94,402 cells against the plan's first estimate of 50,000
  (specification, section 6), under the 100,000 ceiling.
- The ingest unit bench fails its six hand-over rate runs
  (`workload_handover_1` to `_6`), in which the bank comes back 1 to 6
  cycles late and the input stalls 5 to 40 cycles (design review R12).
- The row buffer's `read_write_apart` assertion has no reset qualifier, so
  RTL runs from a random start stop on it before reset; sign-off's runs
  start from zero and do not meet it.
- By reading only, an access whose core acknowledge comes just before
  `core_rst_n` falls may be answered OKAY, where the interface document
  (section 5.3) asks for ERROR. It is not tested.
- Sign-off's DRC deck on ASAP7 checks a fifth of the die's 10 um windows
  (116 of 580 in r13, drawn by seed), while the router's own check covers
  every wire (0 markers). A marker in an unchecked window would not be seen.
- The equivalence in CI (`make equivalence`) proves the placed netlist equal
  to the RTL in the equivalence checker's settled mode: registers are free to
  be merged, copied or moved, outputs must agree after 4 ticks from any
  start, `scan_en` and `test_mode` are held at 0 and `scan_out` is left out,
  glitches on clocks and resets are not looked for, and the 19 SRAMs are
  compared at their pins. It does not prove scan mode, the first ticks after
  power-up, register-to-register pairing, or the routed netlist; sign-off's
  equiv and rtl checks cover the routed netlist in r13.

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

The RTL is frozen at commit `f5cb5b8`, the last that touches `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test, written
in the commit.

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
| `make cases`   | regenerates the test cases from the reference model                                                                                                                                                                           |

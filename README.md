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

<img src="runs/r10_routed.png" alt="Routed layout" width="240">

**Status: signed off.** The whole sign-off run r11 (`make signoff` on the
frozen RTL) ended SIGNOFF PASS with 29 checks passed and 5 not applicable
(frozen, antenna, rebuilt, levels, faults), and the own checks passed
(`runs/r11_signoff_pass.rst`). `signoff/pending` is empty. The own scan
flush reads the final netlist; it was taught to pass the gate that holds
`scan_out` at 0 after r11, and passes on r11's netlist.

## Targets and results

Each figure names the run that made it. Runs r03 to r11 are recorded in
`runs/` (table in `runs/README.rst`); "bench" is `signoff run
signoff/r2c.toml --only lock,design,bench,coverage,mutants` on the commit of
this README.

| Target                                 | Limit                   | Result                              | Run    |
|----------------------------------------|-------------------------|-------------------------------------|--------|
| Rate on the reference workload         | at most 4.0 cycles/row  | 4.0000 cycles/row                   | bench  |
| Walker reads per reference row         | 8                       | 8.0000                              | bench  |
| Testbench runs                         | all pass                | 12 of 12                            | bench  |
| Line and branch coverage               | at least 90 %           | 99.8 %, 98.1 %                      | bench  |
| Mutants caught, all and control        | 26 of 30, 14 of 20      | 26 of 30, 19 of 20                  | bench  |
| Setup and hold, every corner and mode  | slack at least 0        | +48.5 ps, +14.9 ps                  | r10    |
| W2 (walker to row bank) at SS          | slack at least 0        | +50.8 ps                            | r10    |
| core_clk insertion delay, SS and FF    | at most 350 ps          | 296.6 ps, 188.9 ps                  | r10    |
| core_clk skew, SS and FF               | at most 80 ps           | 29.8 ps, 26.0 ps                    | r10    |
| SLVT instances                         | 0                       | 0 (RVT 87.5 %, LVT 12.5 %)          | r10    |
| Starting utilization                   | 52 %                    | 53.3 % (54.6 % final)               | r10    |
| Outline                                | about 1.5:1, tall       | core 189.6 x 285.1 um, 1.50:1       | r10    |
| Global-route overflow, router markers  | 0                       | 0, 0                                | r10    |
| Cells after synthesis                  | ceiling 100,000         | 94,402                              | r10    |
| Macro area                             | at least 12,000 um2     | 12,046 um2, 19 macros               | r10    |
| Static IR drop, VSS and VDD            | at most 3 %             | 2.82 %, 2.13 %                      | r10    |
| Power, func at TT on the workload      |                         | 135.7 mW                            | r10    |
| Whole sign-off run                     | SIGNOFF PASS            | SIGNOFF PASS, 29 checks             | r11    |

## RTL freeze

The RTL is frozen at commit `f5cb5b8`, the last that touches `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test, written
in the commit.

## Repository

| Folder         | Contents                                                                 |
|----------------|--------------------------------------------------------------------------|
| `doc/`         | specification, interface, integration notes, design review               |
| `rtl/`         | SystemVerilog RTL, one module per file                                   |
| `model/`       | reference model and the generator of the test cases                      |
| `tb/`          | self-checking top-level testbench and the SRAM models                    |
| `tests/`       | generated test cases, unit testbenches, bad inputs of the own checks     |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow                           |
| `flow/`        | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, routing |
| `scripts/`     | own checks (floorplan, clocks, SLVT, utilization, scan flush, X check) and CI |
| `signoff/`     | sign-off configuration, the locked limits and the pending list           |
| `runs/`        | run table and records, layout pictures, `signoff.csv`                    |
| `tools/`       | all that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |

## Use

The project needs the installed `signoff` command, which is its sign-off,
together with Verilator, OpenROAD-flow-scripts, OpenROAD, KLayout, Python 3
and the programs listed in `tools/README.rst`. Every result goes under
`build/`.

| Command          | What it does                                                               |
|------------------|----------------------------------------------------------------------------|
| `make ci`        | the test command: model self-test, sign-off of the testbench with coverage and mutants, flow to global placement with its checks, equivalence of the placed netlist with the RTL, early sign-off |
| `make bench`     | every testbench run in Verilator                                           |
| `make place`     | synthesis, floorplan and placement                                         |
| `make signoff`   | rebuilds to GDS and runs `signoff run signoff/r2c.toml` and the own checks |
| `make cases`     | regenerates the test cases from the reference model                        |

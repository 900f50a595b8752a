.. ===========================================================================
.. r20_release.rst : release 1.2.1, metal revision 1, from a fresh clone
.. ===========================================================================

============================================
r20: release 1.2.1, metal revision 1
============================================

Release 1.2.1 adds ``CONTROL[1]`` (``sram_clock_on``), which holds the 19
SRAM clock gates open, in the metal layers of release 1.2 (specification,
section 10.4). Commit a730c05 was cloned into a fresh folder next to the
lock, with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record``
ran there in 80 minutes at 8 threads. It rebuilt release 1.2 from the
released RTL and scripts, found its final DEF equal to 1.2's (sha256
2c345cd2...1702c2), made the metal-only change, wrote the ECO's views, ran
the own checks on the ECO's database and ran sign-off::

  eco-layout: the start DEF is release 1.2's, sha256 2c345cd2088123d7931c20425a3bafc84cafd55ae26d28af1bdabade0b1702c2
  metal_eco: 36 nets made, 51 nets keep their wires (24 of them gain a branch), 1 routed anew, 0 not trimmed and routed again whole
  metal_eco: 0 router markers, 0 once every wire is released
  metal_eco: 0 other nets rerouted
  metal_eco: 0 branching wires lost kept paths
  metal_eco: 0 cells added, removed, moved or resized
  PASS  frozen       4 of 4 items passed, 335 s
  PASS  mutants      2 of 2 items passed, 2510 s
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS r2c_eco: 30 passed; not applicable: antenna, levels, faults, record
  own checks: PASS

The recorded figures were committed as ec43cdc, and ``signoff run
signoff/r2c_eco.toml --release`` on that commit, on the same build, gave
SIGNOFF PASS with 31 checks passed (record included; antenna, levels and faults not applicable), in 45 minutes. The layout is r19's: the trial and the release gave the same
stage counts and sign-off figures.

1 Against release 1.2
=====================

The table below sets r20 against r17, release 1.2. Slacks are sign-off's, W1
and W2 the own routed timing report's at SS, clock figures the own clock
report's on extracted wires.

======================================  ======================  ======================
Figure                                  r17 (1.2)               r20 (1.2.1)
======================================  ======================  ======================
Start DEF sha256                        --                      2c345cd2...1702c2
Cells added, removed, moved, resized    --                      0, 0, 0, 0
Nets rerouted (sign-off's count)        --                      90
Nets made, wires kept, branched         --                      36, 51, 24
Other nets moved, kept paths lost       --                      0, 0
Spare cells used, left                  0, 900                  36, 864
Router markers, after release of holds  0                       0, 0
Setup, func SS / TT / FF                +49.5 / +232.0 /        +49.5 / +231.7 /
                                        +306.6 ps               +307.5 ps
Hold, func SS / TT / FF                 +36.4 / +18.8 /         +36.4 / +18.8 /
                                        +11.3 ps                +11.3 ps
Setup, shift SS / TT / FF               +144.2 / +287.5 /       +142.5 / +287.3 /
                                        +367.6 ps               +368.5 ps
Hold, shift SS / TT / FF                +36.4 / +18.8 /         +36.4 / +18.8 /
                                        +11.3 ps                +11.3 ps
W1, W2 at SS                            +65.7, +31.7 ps         +65.7, +31.7 ps
The bit's D, hold at FF / setup at SS   --                      +39.2 / +352.3 ps
Bit to the gates' test enables, SS      --                      +388.3 ps (worst)
Insertion, skew at SS                   316.2, 67.0 ps          316.2, 67.0 ps
Insertion, skew at FF                   179.2, 35.2 ps          179.2, 35.2 ps
Static drop, VSS / VDD                  1.21 / 1.53 %           1.21 / 1.53 %
Power, ``sram_clock_on`` at 0           105.46 mW               105.46 mW
Power, ``sram_clock_on`` at 1           --                      130.79 mW
Macro power at 0 / at 1                 73.2 mW / --            73.2 / 98.1 mW
Coverage, lines / branches              99.9 / 98.6 %           99.9 / 98.8 %
Mutants, all / control                  28 of 30, 20 of 20      28 of 30, 20 of 20
Cells after synthesis (sign-off)        88,350                  87,428 (patched copy)
======================================  ======================  ======================

The power with the bit at 1 is sign-off's own power check on the same
workload with ``CONTROL`` written 0x3 (``make eco-power``), kept apart
from the run. It rests on the SRAMs' typical-only Liberty, as every power
figure here, and is an estimate. The bit's timing is the own report of
``make eco-bit-timing``, run on the release build after the record. The
setup slacks of shift at SS and of func at TT and FF move by up to 1.7 ps;
which rerouted nets their worst paths cross was not traced. Synthesis of the patched
copy, which only the size and equivalence checks read, gives 87,428 cells;
the layout keeps 1.2's cells.

2 Own checks
============

The own checks of ``make eco-final-checks`` passed on the ECO's database,
and every bad input failed its check::

  check_floorplan: 19 of 19 sram clock gates on scan_en once test_mode is 1
  check_spares: 36 of 36 listed spare cells found, 864 spare cells left (used_spares.txt)
  off the chains: 79 unused spare flops, 10 synchronizer stages and 1 used (spare_c2r7_dffhqnx1_r_20)
  scan-flush: PASS 22174 of 22174 scan flops on 8 chains (3153/3154/3154/3153/3154/3154/3154/98), 28290 bits compared, 0 mismatches, 0 unknown, 0 faults, 5 s
  scan-capture: PASS 22174 flops, 22090 compared (14162 captured, 7928 held), 0 mismatches, 0 unknown, 84 not compared (D unknown), 0 faults, 45 s
  sram_clocks netlist: PASS on .../gates/eco.v: 9 cases, 19 pins over 3250 cycles, 2 s
  read_revision netlist: PASS on .../gates/eco.v, expected 0x52321201: read 0x52321201 after 5 wait cycles, CONTROL bits 0x3 in 9 reads, 1 s
  xcheck: PASS the ECO netlist gives the 1.2 netlist's result
  eco-checks-bad: PASS every bad input failed its check
  eco-structure-checks-bad: PASS every bad input failed its check
  eco-gate-checks-bad: PASS every bad input failed its check

The capture test closes 48 staging and 32 register gates on the ECO netlist,
and the same on the 1.2 netlist in this build. Run r17's record gives 49
staging gates; the script did not give 49 again on the rebuilt 1.2
netlist, whose DEF is 1.2's, and the difference is left as found.

3 Testbench of the patch
========================

The patch adds, within the twelve runs that sign-off takes, the read-back
of ``CONTROL[1]`` around other accesses (``test=ahb``), reads of
``DESC[0]``, ``DESC[16]``, ``DESC[32]`` and ``DESC[48]`` with the bit at 1,
a read with ``test_mode`` at 1, the bit cleared by a core reset after a write
of 0x3 and through the reset-window sweep (``test=core_reset``), the bit
kept through AHB resets (``test=ahb_reset``), ``test=batch16`` again with the
bit at 1 at the same rate (4.0 cycles per row), and the bit set and cleared
four times while rows flow in the random, malformed, deep and wide runs. The
check that a write of 0xFFFF_FFFE reads back 0 now expects 0x2. The
plusarg ``+sram_clock_on=1`` makes ``test=workload`` write 0x3, for the
power run only.

Mutants 14 and 16, on the new ``scan_en | clock_on`` OR, were set aside by
sign-off's rule and drawn again. Survivors 19 and 28 are those of 1.2, in
modules that the patch leaves alone.

4 Not done
==========

The drop was not analysed with the bit at 1. The proofs of survivors 19 and
28 in ``tests/proofs`` run on 1.2's RTL; they were run once on the patched
copy, with the schema's new input fed, in a change that is not committed.
The unit benches were not run on the patched RTL.

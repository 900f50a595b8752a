======================================================
r14: trial layouts of the clock gates of release 1.1
======================================================

Four trial layouts (t1 to t4) were built from the RTL of commit d89668a,
which gates each SRAM's clock by its chip enable and each ingest staging
entry's clock by its load (causes in the r13 power breakdown). Synthesis
gives 86,946 cells (94,402 at 1.0), because the staging entries lose their
write multiplexers. Each trial ran the whole flow in about three minutes on
8 threads and was judged on the flow's own figures, the own checks and a
partial or whole sign-off run with ``-D flow`` and ``-D synth``.

1 SRAM clocks behind their gates (t1)
=====================================

The tree builder must not see the SRAMs, so the gate's clock pin is now the
one taken off before the tree and hung on the register tree after it. With
the gate's delay in the path, the tuning of the first try left four SRAMs
early at FF with the smallest buffer (row bank 3 at -4.7 ps against its
walker). Feeding them from the leaf's output net instead made them 40 to
60 ps late. A second smallest buffer in series fixed it::

  sram_clocks: u_rowbuf.g_bank[3].u_sram.u_macro  BUFx2  21.6 ps (fast 5.0 ps) after walker 3
  eco: after the ECO: setup 38.7 ps, TNS 0.0 ps, hold 11.8 ps

A partial sign-off run on t1 (placement, macros, grid, routing, power, ir,
timing, goals) passed every check it ran, with 104.69 mW of power.

2 Value banks facing their logic (t2, t3)
=========================================

t1 failed the floorplan check on seven value and validity banks (pin edge
west, logic up to 20 um east). The check had passed them at 1.0 only
because it counted every flop into a macro's logic through the shared clock
net. Left out of the clock pin, it fails r13's own placement too::

  check_floorplan: FAIL macro u_colbuf.g_value\[0\].u_sram.u_macro: pin edge west, but its logic lies at (+22.8, +17.0) um

t2 faced banks 0 to 3 and validity bank 0 east, into the value channel where
the placer puts their write queues. Banks 5 and 6 still failed by 1 to 2 um,
as their write queues lie east and their reads go west. t3 faced banks 4 to
7 east as well, toward the drain. The check passes, and t3 came out with
more setup slack than t2.

=======  =============================  =========  =========  ===============
Trial    Value banks                    Setup      Hold       Floorplan check
=======  =============================  =========  =========  ===============
t2       0-3 east, 4-7 west             +39.2 ps   +14.1 ps   2 faults
t3       all east                       +53.1 ps   +15.1 ps   PASS
=======  =============================  =========  =========  ===============

A whole sign-off run on t3 failed only ``rebuilt`` (the views of 1.0 were
still committed) and ``record`` (figures against r13's), with 28 checks
passing, setup +63.9 ps and hold +14.0 ps, and 104.69 mW. Two own checks
needed mending on the way. The scan flush stopped at the scan_out gates,
since repair had put a pair of inverters on ``scan_en``, and the floorplan
check counted the clock gates' SE pins (``test_mode``) as scan-enable loads.
The views check then reported the reset's setup 10 to 48 ps looser in the
timing models than in the block, because the raw ``core_rst_n`` now reaches
clock-gate enables, which the models count and the check did not.

3 Vt and size recovery (t4)
===========================

Logic cells leak 0.03 mW at TT in all (section 1 of the r13 breakdown), so
Vt swaps can gain little in sign-off's figure. Two tries were made on the
routed database of t3 in the ECO stage:

* The router's own power recovery, asked to keep 20 ps of setup slack,
  resized 23,508 cells, turned 5,024 RVT cells into LVT (6,735 to 11,759
  LVT) and left setup at +14.5 ps.
* A script that swapped LVT cells back to RVT wherever their paths kept
  20 ps of setup slack (same footprint, no new wires) swapped 3,995 of 5,699
  candidates, took setup from +53.4 to +19.9 ps, and lowered sign-off's power
  from 104.69 to 104.64 mW.

The 0.05 mW was not worth 33 ps of setup slack, so neither was kept, and
oversized cells were not downsized: a size change moves pins and needs new
routes for a gain of the same order.

4 Not done
==========

The walk control, the drain and the AHB side (1.75 mW of ungated flops in
all) and the crossbar and stream buses were left as they are: their loads
are frequent or their registers few, and the SRAM and staging gates had
already reached the target.

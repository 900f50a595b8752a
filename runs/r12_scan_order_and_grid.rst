=====================================================
r12: scan order by clock leaf, and the schema grid
=====================================================

This record covers two trial layouts built from the frozen RTL (94,402
cells after synthesis) on the outline frozen with it, each through the
whole flow to GDS in its own build folder: s1 with the chains reordered
after the clock tree, and s2 with the power grid changed as well. Layout s2
is the one that the closing run (r13) rebuilds from the committed files.

1 Hold buffers on scan links
============================

In r10, 4,498 of the 7,314 hold buffers drove a scan flop's SI pin. The
chains were stitched by place after the first global placement, before the
tree existed, so about 11,100 of the 22,174 links joined flops on different
leaf buffers, and hold repair buffered about 40 % of those. The chains are now
reordered once the tree is built (``flow/scan_order.tcl``, run in the tree
stage before repair): each chain keeps its flops and its ports, and the
flops of one leaf net follow each other, with the leaf groups in the order
of their mean position in the stitched chain. The tree stage of s2 printed::

  scan_order: chain 0, 3153 flops on 69 leaf nets, links across leaves 1514 before, 68 after
  scan_order: chain 5, 3154 flops on 135 leaf nets, links across leaves 2043 before, 134 after
  scan_order: chain 7, 98 flops on 6 leaf nets, links across leaves 17 before, 5 after

The table below gives the hold buffers of the final database by the pins
that their chain feeds (``make hold-buffers``), and the insertions of each
repair step.

========================================  =============  ==============  ==============
Figure                                    r10            s1              s2
========================================  =============  ==============  ==============
Hold buffers on scan links                4,498          181             211
Hold buffers on SRAM inputs               595            467             516
Hold buffers on functional paths          2,221          1,935           1,973
Hold buffers, total (area)                7,314 (561)    2,583 (215)     2,700 (222)
Inserted at the tree, global route, ECO   3,011, 2,627,  2,016, 882,     1,701, 882,
                                          1,676          156             117
Setup, hold after the ECO (flow, ps)      +50.3, +15.1   +35.9, +15.5    +38.2, +14.6
========================================  =============  ==============  ==============

Areas are in um2. The scan flush passed on all eight chains of s2's final
netlist (22,174 scan flops, 0 mismatches), and the equivalence of s2's
placed netlist with the RTL ended EQUIVALENT. Setup lost 12 ps against
r10 at the flow's last report, where the worst path is now the 32-bit
``ROWS`` counter (``u_ahb.rows_q[31]``, +38.2 ps), followed by a walker's
FIFO count (+50.8 ps) and W2 (+51.8 ps, r10 +50.8 ps); no path misses.

2 Static drop at the schema SRAM
================================

In r10 both rails dropped most at the schema SRAM in the north-east corner
(2.82 % on VSS, 2.13 % on VDD), at the point where sign-off puts the
macro's current (its 2.55 mW from Liberty and the specification's 0.5 mW,
3.05 mW in a 14.6 x 6.0 um macro). Reading the grid over it gave the cause.
The shared macro grid has M6 straps at a 5.76 um pitch, so the 6 um macro
got one M6 strap of each net, and all its current passed the thin M5
straps to that one strap. The M8 straps, at 14.4 um from an offset of
3.0 um, put VDD across the macro's south edge and VSS 3 um south of it,
so the VSS current ran down 3 um of two M7 straps first (about 1.1 ohm),
which made VSS about a third worse than VDD.

The grid script now computes the M8 offset from the macro's position, so
that a VSS and VDD pair crosses its middle, and gives the macro a grid of
its own: M5 at 2.16 um, two M6 pairs and M7 straps up to that M8 pair. The
table below gives sign-off's drop (``signoff run --only power,ir`` on s2,
``-D flow=build/flow_s2``).

=====================================  =================  =================
Figure                                 r10                s2
=====================================  =================  =================
VSS, worst                             2.82 % (19.8 mV)   1.30 % (9.1 mV)
VDD, worst                             2.13 % (14.9 mV)   1.35 % (9.5 mV)
Where                                  schema SRAM        ingest, x 22 um
                                                          between the west
                                                          row banks
Schema SRAM, VSS and VDD               2.82 %, 2.13 %     0.78 %, 0.82 %
Power, func at TT on the workload      135.7 mW           135.4 mW
=====================================  =================  =================

The drop maps before (sign-off run r11 on r10's layout) and after are in
``r12_drop_r10.png`` and
``r12_drop_s2.png`` (``scripts/drop_map.py``): VSS on the left, VDD on the
right, blue at no drop to red at 3 %, each SRAM's current point drawn as a
7 um square. Both rails are now under 1.5 % and within 0.05 points of
each other.

3 Not checked here
==================

No whole sign-off run was made on s1 or s2; r13 makes it on the rebuilt
layout. On s2, besides ``--only power,ir``, a run of every layout, logic
and timing check (gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions) passed each of them, with
setup +44.3 ps and hold +14.9 ps and no DRC marker; its goals check failed
only because the bench, which measures two of the goals' figures, was left
out of it. A second gatesim run with the bench of the mutant work passed
too. The power figure rests on the SRAMs' typical-only Liberty and is an
estimate.

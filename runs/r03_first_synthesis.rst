====================================
r03: first synthesis of the real RTL
====================================

The first synthesis of the complete RTL (17 files, four walkers), at the
slow corner with RVT and LVT cells, registers kept as written:

=======================  ==========  ==========
Figure                   Estimate    Synthesis
=======================  ==========  ==========
standard cells           50,000      94,808
registers                9,000       21,820
cell and SRAM area       20,046 um2  25,857 um2
logic cell area          8,000 um2   13,811 um2
=======================  ==========  ==========

The synthesis log's summary lines are kept in
``tools/logs/first_synthesis.txt``. Its estimate put the latest path from
``g_walker[1].u_walker.fifo_read_q[0]`` to ``u_colbuild.slot[92]``, the
walker-to-builder merge that also limits the placed design (r06).

The count is 1.9 times the estimate and near the limit of 100,000 cells.
Flops make up 6,362 um2 before the scan swap; each walker alone holds
about 2,150 of them. Later RTL versions gave 86,685 and 93,457 cells
(r05, r06). The planned size needs correcting, or the walkers' register
count cutting.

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

From ``build/synth/synth.log``::

  Note: [FLOW-040] 94808 cells, 21820 of them registers, area 25857.1; the clock of 1111 ps is met with 4 ps to spare, by an estimate of the layout
  Note: [FLOW-046] the latest path runs from g_walker[1].u_walker.fifo_read_q[0]$_DFF_P_/QN to u_colbuild.slot[92]$_DFFE_PP_/D

The count is 1.9 times the estimate and near the limit of 100,000 cells.
Flops make up 6,362 um2 before the scan swap; each walker alone holds
about 2,150 of them. Later RTL versions gave 86,685 and 93,457 cells
(r05, r06). The planned size needs correcting, or the walkers' register
count cutting.

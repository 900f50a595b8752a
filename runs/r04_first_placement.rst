=====================================
r04: first placement of the real RTL
=====================================

The 94,808-cell netlist of r03 went through floorplan, scan swap, pin and
macro placement, the grid, global placement with stitching and the placed
checks in about one minute at 8 threads. The outline came out at 189.6 x
285.1 um (core) with 53.2% utilization at first placement, and all checks
passed.

Two findings:

* The scan swap kept only 2 synchronizer stages out of 10. The
  synchronizer wrapper resets its stages synchronously, so the first
  stage's data passes an AND gate and the structural search did not see
  it. Stages are now also found by the wrapper's register names
  (``stage1_q``, ``stage2_q``); the next run kept all six DFF stages (the
  four reset-synchronizer stages have asynchronous clears and no scan twin
  anyway).
* Placed timing at SS, func mode, ideal clocks: -93.8 ps on a W2 path.

The worst path runs from a walker control counter through 30 cells of
address selection into a row-buffer bank address::

  Startpoint: g_walker[0].u_walker.leaves_left_q[0]$_DFFE_PP_
  Endpoint: u_rowbuf.g_bank[4].u_sram.u_macro
  ...
     8    5.9   49.2  123.8  980.5 ^ _137532_/Y (AND3x2_ASAP7_75t_L)
     1    8.9  123.6   59.6 1116.4 ^ _148713_/Y (OAI22x1_ASAP7_75t_L)
                93.2    5.4 1121.8 ^ u_rowbuf.g_bank[4].u_sram.u_macro/addr_in[1] (fakeram_256x64)
                             -93.8   slack (VIOLATED)

W1 (bank read data to walker registers) had 119.6 ps to spare. The W2
path was passed to the RTL owner: the next address must not depend on the
walker's leaf counter through that many levels in the second cycle of the
loop. The RTL changed before r06, where W2 reads -3.6 ps placed.

===================  ==========  ==========
Figure               r04         limit
===================  ==========  ==========
WNS (core_clk)       -93.8       -56
TNS                  -3495.5     --
hold (ideal clocks)  -6.8        --
W1 worst             +119.6      --
W2 worst             -93.8       --
===================  ==========  ==========

===============================================
r07: the floorplan check fails on a bad layout
===============================================

``scripts/check_floorplan.tcl`` was run on the first placement of r06 as
it is, and again with ``tests/cases/check_floorplan_bad.tcl``, which turns
row bank 0 to face the west edge, moves ``row_tvalid`` to the east edge
and allows signals up to M9 in the settings. The first run passed and the
second failed with exit code 1::

  check_floorplan: utilization 53.5%, core 189.22 x 282.96 um, 19 macros, chains 3120 3120 3121 3120 3121 3120 3121 96
  check_floorplan: PASS

  check_floorplan: FAIL macro u_rowbuf.g_bank\[0\].u_sram.u_macro: a row enters its halo
  check_floorplan: FAIL macro u_rowbuf.g_bank\[0\].u_sram.u_macro: no rows in front of its pin edge (west)
  check_floorplan: FAIL macro u_rowbuf.g_bank\[0\].u_sram.u_macro: pin edge west, but its logic lies at (+13.4, +187.0) um
  check_floorplan: FAIL pin row_tvalid: on the east edge, planned west
  check_floorplan: FAIL setting MAX_ROUTING_LAYER is M9, planned M7
  check_floorplan: 5 faults

Each edit was caught. The turned bank also moved, because a mirrored
orientation keeps the same origin, which the halo check saw as well.

To repeat::

  R2C_CASE=tests/cases/check_floorplan_bad.tcl make check-floorplan

The placed-design check of the flow (``flow/check_placed.tcl``) was run
the same way on this placement with ``tests/cases/check_placed_bad.sdc``
as the flow's SDC, which adds a delay on a port that does not exist and
removes the output delay of ``col_tlast``. It failed on both::

  check_placed: constraints: 'get_ports col_tlast_typo' matches nothing
  check_placed: timing: Warning: There is 1 unconstrained endpoint.

It had also failed once in the flow, on the provisional top, when the
scan_en buffers were added without ``global_connect``::

  check_placed: supply: scan_en_tree_0_0/VDD is not connected

Not seen failing: the illegal-macro part of ``check_placed.tcl``, which
has had no bad case yet.

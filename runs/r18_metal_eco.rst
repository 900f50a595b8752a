.. ===========================================================================
.. r18_metal_eco.rst : rehearsed metal-only change, metal revision 1
.. ===========================================================================

==================================================
r18: metal-only change rehearsed, metal revision 1
==================================================

This run rehearsed the first metal-only change on release 1.2's routed
database (run r17), as the specification's rule for such changes gives it
(section 10.3). It is not released, and ``make signoff`` does not run it. The
released RTL and scripts stayed as they are. ``make eco-rehearsal`` applied
``eco/metal_revision_1.patch`` to a copy of the RTL and testbench
(``METAL_REVISION`` of ``r2c_ahb`` from 0 to 1, and the testbench's expected
value with it), synthesized the copy, and ran the metal-only stage
(``flow/metal_eco.tcl`` with the edits of ``eco/changes.tcl``) on the 1.2
database. ``make eco-signoff`` then ran ``signoff/r2c_eco.toml`` whole.

1 The change
============

Two edits were made, and nothing else:

* Metal revision bit 0: the input of ``u_ahb.g_metal_revision[0].u_bit.u_keep``
  moved from its tie-low cell's net to a new net on the tie-high cell beside
  it.
* Spare buffer: ``spare_c3r7_bufx2_r_5``, about 6 um away in cluster c3r7,
  now drives the functional loads of ``u_ahb.rows_q[31]``, the top bit of
  the ``ROWS`` counter. Paths from that bit had 862 ps of setup slack at SS
  (828 ps after the buffer), and the buffer only adds hold slack. The next
  flop's scan input stays on the flop's own output, so the chain is
  unchanged.

The stage opens an incremental global route, makes the edits, destroys the
wires of the touched nets, closes the global route and runs the detailed
router. It stops if any cell or filler is added, removed, moved or resized,
if a net is left unrouted, if the router leaves markers, or if a net other
than the touched ones changes. ``make eco-checks-bad`` shows each of these
checks failing on a bad input (a resized spare, a net that loses its wire,
and the 1.2 netlist read with the changed value expected).

2 Results
=========

The stage reported, on the 1.2 database of 261,736 cells and 103,418 nets::

  metal_eco: u_ahb.g_metal_revision\[0\].u_bit.u_keep/A: _032425_ to _026523_
  metal_eco: spare_c3r7_bufx2_r_5/A: spare_c3r7_tie_114 to _015609_
  metal_eco: spare_c3r7_bufx2_r_5/Y: open to rows_q_31_buffered
  metal_eco: 5 nets touched: _032425_, _026523_, rows_q_31_buffered, _015609_, spare_c3r7_tie_114
  metal_eco: 0 router markers
  metal_eco: 0 other nets rerouted
  metal_eco: 0 nets unrouted
  metal_eco: 0 cells added, removed, moved or resized
  metal_eco: rows_q_31_buffered: setup slack 828.2, hold slack 60.1
  metal_eco: worst slack max 31.7
  metal_eco: worst slack min 11.9

``make eco-revision`` read ``REVISION`` through AHB-Lite after a reset, at
gate level on both netlists with the kit's cell models::

  read_revision rtl: PASS on build/eco/rtl.list, expected 0x52321201: read 0x52321201
  read_revision netlist: PASS on build/eco/flow/final/r2c.v, expected 0x52321201: read 0x52321201
  read_revision netlist: PASS on build/eco/start/r2c.v, expected 0x52321200: read 0x52321200

The table below gives the frozen figures and the slacks of the whole
sign-off run of ``signoff/r2c_eco.toml`` (at 4 threads, beside the CI run)
against r17.

====================================  ==============  ==============
Figure                                r17             r18
====================================  ==============  ==============
Cells added, removed, moved, resized  --              0, 0, 0, 0
Nets rerouted                         --              5
Setup, worst over modes and corners   +49.5 ps        +49.5 ps
Hold, worst over modes and corners    +11.3 ps        +11.3 ps
Power, func at TT on the workload     105.46 mW       105.46 mW
Static drop, worst rail               1.53 %          1.53 %
Router and DRC markers                0, 0            0, 0
REVISION read at gate level           0x5232_1200     0x5232_1201
====================================  ==============  ==============

The run ended ``SIGNOFF PASS r2c_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, with frozen (base layers, pins, pin order,
outline), routing, drc, lvs, slack, equiv and rtl among the checks passed;
equiv and rtl read the patched RTL and its synthesis (86,644 cells as
sign-off counts them, against 88,350 for 1.2, since the copy is synthesized
anew and the layout keeps 1.2's cells). ``--record`` wrote its figures under
``r2c_eco`` in ``runs/signoff.csv``.

Not checked: the held-wire method of keeping every untouched net's wiring
was not used, since the router changed no other net here; a larger change
could move neighbours, which the stage would count and stop on. The edits
name cells and nets of this database, so a rebuilt 1.2 with other names
stops the stage. The sign-off run went at 4 threads beside the CI run, so
its times are not comparable with r17's.


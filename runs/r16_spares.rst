.. ===========================================================================
.. r16_spares.rst : trial layouts of the spare cells and revision bits
.. ===========================================================================

==============================================
r16: spare cells and revision bits, trial runs
==============================================

The 1.2 RTL (commit d92ed85, 88,369 cells after synthesis) was taken through
four trial layouts to place the spare clusters and the metal revision bits
and to hang the clock gates' test enables on the scan-enable tree. Each was
judged by the own checks and by sign-off groups run alone.

Trial sp0 placed the revision bits without a keep in the layout. The
floorplan's tie repair then took the eight tie-low cells off their buffers
and deleted the eight open tie-high cells::

    Repair tie lo fanout...
    [INFO RSZ-0042] Inserted 16 tie TIELOx1_ASAP7_75t_R instances.
    Repair tie hi fanout...
    [INFO RSZ-0042] Inserted 6 tie TIEHIx1_ASAP7_75t_R instances.

All 24 cells of the bits are now kept before the floorplan, and placed fixed
side by side. Trial sp1 was the first routed layout with the spares; sign-off's
equivalence check passed on it without an entry for the spare flops, and its
structure check passed without one for the open spare outputs, so
signoff/r2c.toml names no spare cell (a listed name that matches no finding
fails the check). Trial sp2 added the gates' test enables to the scan-enable
tree and kept the tree's clean-up off the spare buffers. Sign-off's
structure, crossings and slack groups passed on it, slack with all 42 items.
Its final DEF is byte-identical to the main build's and to the release run
r17's.

A trial without spares (ns) gave W2 +44.7 ps on the own routed report at SS,
against +31.7 ps on sp2. One run each cannot tell the small walker-strip
clusters' share from placement noise, and W2 stays positive.

======================================  ============  ===================
Figure                                  r15           sp2 (r17)
======================================  ============  ===================
Spare cells, ties, area                 none          900, 150, 110.1 um2
Farthest logic cell from a cluster      --            28.0 um
Revision bits whole                     --            8 of 8
Clock gates on ``scan_en``              0 of 120      120 of 120
W2 at SS, own routed report             +61.7 ps      +31.7 ps
Utilization, first placement and final  52.1, 53.2 %  52.5, 53.4 %
======================================  ============  ===================

The views check of the main build failed on four shift-mode figures:
``row_tvalid``'s hold is 2.4 to 5.9 ps larger in the shift models than in
the block. The flat timer gives the AO32 ahead of ``u_ingest.port_row_q``
45.4 ps in func and 50.6 ps in shift, while the model writer keeps the func
delay, so the models ask more hold than needed. The check now waives exactly
these figures on the cautious side and prints them; every other figure keeps
the 2 ps tolerance.

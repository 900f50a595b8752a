==================================
r11: whole sign-off run, PASS
==================================

This run repeated r10 without the stale rows of ``signoff/pending``, on
the same committed RTL (94,402 cells after synthesis). ``make signoff``
rebuilt the flow from synthesis, since the stamp of the flow's first
stage had changed, and reached the same layout as r10: global routing at
+38.3 ps with no overflow, and the ECO at +50.3 ps setup and +15.1 ps
hold with no router marker. The own checks (floorplan, clock report,
SLVT count, utilization, routed timing) passed, and the sign-off run of
36 minutes ended::

  SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: setup_slack_ns=0.04846 hold_slack_ns=0.014882 power_mw=135.69 wire_length_um=9.7796e+05

Every figure equals r10's (record check passed against ``runs/signoff.csv``),
so the figures and weaknesses listed in r10 stand for this run. It is not
known why the first stage's stamp changed, as neither flow SDC had changed
since r10.

=========================================================
r08: scan flush of the routed netlist, reset X check
=========================================================

``make scan-flush`` was run on the final netlist of the current flow
(``6_final.v``, written at 23:53 from the ECO'd route) and on a netlist
written from the placed database (``make scan-flush ODB=.../3_place.odb``).
``make xcheck`` was run on design.json's sources and on the synthesized
netlist ``build/synth/r2c.v``. ``make checks-bad-inputs`` was run once
on top. Every run used 4 threads on cpus 8 to 11.

1 Scan flush
============

The trace found every scan flop on its chain, with the lengths of the
stitch step's report, and the shift simulation returned every bit
unchanged (inverted on the odd chains) after exactly the chain's length::

  chain  clock     traced  report  inverts  last flop
      0  core_clk    3153    3153        1  g_walker[1].u_walker.held_word[206]$_DFFE_PP_
      ...
      7  hclk          97      97        1  u_ahb.hrdata_q[1]$_DFF_P_
  chain 7: length 97, inverts 1, 6211 bits compared, 0 mismatches, 0 unknown
  scan-flush: PASS 22173 of 22173 scan flops on 8 chains (3153/3154/3154/3153/3154/3154/3154/97),
    28291 bits compared, 0 mismatches, 0 unknown, 0 faults, 6 s

The results of both layouts are listed in the table below.

===========================  ==============  ==============
Figure                       final netlist   placed
===========================  ==============  ==============
scan flops on chains         22,173          22,173
chains 0 to 6 (core_clk)     3,153-3,154     3,153-3,154
chain 7 (hclk)               97              97
shifts a chain               6,308           6,308
bits compared                28,291          28,291
mismatches, X or Z           0               0
run time (make)              7 s             8 s
===========================  ==============  ==============

The shift simulation first ran in Verilator with the platform's cell
models, which built in 3 min 40 s and then failed on every chain with
about half the bits wrong. The models take their clock and data through
``delayed_*`` nets that only the specify block drives, which Verilator
ignores, and once those were tied to the pins, three flops in a row of a
small test took their new value in the same edge, because Verilator runs
the sequential primitive tables as blocking updates. The check therefore
runs in the four-state simulator, which simulates the same cells in
about 3 s.

Four broken copies of the final netlist (``tests/scan/make_bad_netlist.py``)
each failed::

  bad netlist (si): scan-flush: FAIL 22172 of 22173 scan flops ..., 1579 mismatches, 0 unknown, 4 faults
  bad netlist (se): scan-flush: FAIL 22173 of 22173 scan flops ..., 0 mismatches, 3154 unknown, 1 faults
  bad netlist (clock): scan-flush: FAIL 22173 of 22173 scan flops ..., 3127 mismatches, 0 unknown, 2 faults
  bad netlist (sync): scan-flush: FAIL 22173 of 22173 scan flops ..., 0 mismatches, 0 unknown, 2 faults

The skipped flop (si) was seen by the trace and by the simulation, and
SE tied low (se) by the simulation alone, as X from the flop's functional
input. The sync case is a renamed flop, so the synchronizer check was
seen failing on a name and not on a real stage.

2 Reset X check
===============

Both X runs failed, on the RTL and on the synthesized netlist::

  xcheck rtl: FAIL xcheck_tb on design.json: 99 unknown samples (ahb_hreadyout 99)
  xcheck netlist: FAIL xcheck_tb on .../r2c.v: 388 unknown samples (row_tready 192,
    ahb_hreadyout 99, ahb_hresp 97)

The cause is in ``r2c_ahb``. Under reset, ``bus_state_q``,
``early_start_q`` and ``hreadyout_q`` are held when the state is
``BUS_WAIT`` with an early start, which lets an address phase taken
under reset survive it. A power-up state of ``BUS_WAIT`` with
``early_start_q`` at 1 is held in the same way, so the reset never sets
the three registers, and from X they stay X. ``ahb_start_tb`` starts the
RTL in that state with ``hreadyout_q`` at 0::

  xcheck: ahb_hreadyout 0, ahb_hresp 0 under hresetn at 6.966 ns
  xcheck: ahb_hresp 1 with no access at 24.742 ns, after release
  xcheck rtl: FAIL ahb_start_tb on design.json: 7 bus output samples against the reset
    values from a BUS_WAIT start

``ahb_hreadyout`` is 0 through ``hresetn``, where the *r2c interface*,
section 1.2, gives 1, and an ERROR response of two cycles follows the
release with no access. A probe run of the same start with
``hreadyout_q`` at 1, which was not kept, also tripped the design's own
assertion on the two-cycle ERROR response (``r2c_ahb.sv``, line 494).
The RTL was not changed here, and ``make xcheck`` fails until it is.

The unknown ``row_tready`` of the netlist run was not traced further. The
netlist's outputs were all known from all-0, all-1 and 24 random start
states, so it comes from the start state and not from an undriven net.

An earlier form of the testbench gave the resets their value in the
declaration. No falling edge reached the asynchronous reset synchronizer
stages, the synchronized reset was X at the first edge, and the RTL's
``if`` took the functional branch, which cleared ``early_start_q`` and
hid the fault. The resets are now driven from X to 0 at time 0.

The RTL copy with the reset of ``col_tlast`` removed
(``tests/xcheck/make_bad_rtl.py``) failed as intended::

  bad RTL: xcheck: col_tlast unknown in 200 samples from cycle 1 on

3 Not checked
=============

* Capture: scan_en falls for no cycle, so the path from D through the
  scan flops in capture and the at-speed clocking are not simulated.
* Timing: the netlists run with zero delay and without SDF, so hold on
  the scan paths at 100 MHz is left to sign-off timing in shift mode.
* The X check reads only the six control outputs, and X on data outputs
  and internal registers is not reported.
* The synchronizer check matches the ``stage1_q``/``stage2_q`` names and
  does not find a stage by structure.
* The synthesized netlist under the X check is the file in
  ``build/synth``, and the stitch report under the scan flush is the
  log of the last placement. Neither is checked to belong to the netlist
  or RTL under check.
* The ``make checks-bad-inputs`` run repeats these cases but is not part
  of ``own-checks``.

To repeat::

  make scan-flush
  make scan-flush ODB=build/flow/results/asap7/r2c/base/3_place.odb
  make xcheck
  make checks-bad-inputs

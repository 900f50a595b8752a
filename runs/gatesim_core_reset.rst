==================================================
Gate-level core reset failure of r09, reproduced
==================================================

In r09 the sign-off gatesim check failed ``test=core_reset`` on the
synthesized netlist with::

  descriptor 9 read 38f0f9d after a write that ended in ERROR, expected 0

r10 did not show it again, and it was not traced then. The failure has now
been reproduced exactly, from the first random start, and traced to the
testbench. Neither the RTL nor the netlist was at fault, and the bench has
not failed this way since commit 4b924ba.

1 Cause
=======

The step "access under way when core_rst_n falls" writes the inverse of
descriptor 9 and cuts the write with a core reset. It then expects the old
value to read back. Up to 4b924ba the bench took that old value from its
own shadow copy, which is 0 for a descriptor that the run has not written.
No case of ``test=core_reset`` writes descriptor 9, so the bench relied on
the schema SRAM powering up at 0. The descriptors are not reset (r2c
interface, section 5.2).

The RTL bench check starts every variable and memory at 0, which hid the
error. Gatesim starts the netlist, its memories and the bench from random
values or all ones. Descriptor 9 then holds a random word, and in these
runs the cut write left that word in place, as the interface allows. The
bench compared it with 0. Under the first random start the word is
38f0f9d, the value recorded in r09.

r09 ran on the bench of 5b73683. Its sign-off configuration still had
the ``?`` port patterns that d508ee7 replaced, and 5b73683 is the last
commit before d508ee7. The RTL has not changed since f5cb5b8. The r09
synthesized netlist was rebuilt in a worktree of 5b73683 with ``make
synth`` on three cpus, with the synthesis script's thread count lowered
from 8 to 3 for that run. It is byte-identical to the present
``build/synth/r2c.v`` (sha256 3745a9d1c50c...), so the flow SDC changes
made after r09 did not change synthesis.

2 Fix
=====

Only three commits between r09 and r10 change the bench: 352b0bc,
4b924ba and 36657e0. Each one was built on the r09 netlist and run. The
first that passes is 4b924ba, which reads descriptor 9 back before the cut
write and takes that read-back as the old value. 36657e0 also accepts the
whole write (the interface now allows a descriptor write cut by a core
reset to take effect whole). It was not needed for any of these starts.

The failing and passing runs on the synthesized netlist, seed 1, ended::

  5b73683  -- 40613.074 ns  access under way when core_rst_n falls
           ERROR: 40677.512 ns [access under way when core_rst_n falls] descriptor 9 reads 38f0f9d
           after a write that ended in ERROR, expected 0000000
           -- 40897.490 ns  accesses during a long core reset, descriptors kept
           BENCH FAIL
  4b924ba  -- 40613.074 ns  access under way when core_rst_n falls
           -- 40986.370 ns  accesses during a long core reset, descriptors kept
           BENCH PASS

3 Runs
======

Each run was built the way the gatesim check of r11 builds its bench:
Verilator with ``--x-initial unique --x-assign unique`` and the same
warnings, defines and file order. It used the same cell and SRAM models
(``models.sv``), the same probe, and the netlists that r11's gatesim had
flattened from ``build/synth/r2c.v`` and from the final DEF of r10 and
r11 (sha256 3e57c17daacf..., still in ``build/flow/final``). Each run was
``+test=core_reset +period_ns=1.111`` with ``+verilator+seed+1`` first,
as in sign-off's ``.cmd`` files, and the start below:

============  ===============================================================
Start         Plusargs
============  ===============================================================
zero          none (the start of the RTL bench check)
ones          ``+verilator+rand+reset+1``
seed N        ``+verilator+rand+reset+2 +verilator+seed+N``, N = 1, 2, 3
============  ===============================================================

The table below gives every run. A failure gives the descriptor 9 value
read back, against an expected 0. The runs were made on cpus 12 to 14.

==========================  ==================  ======  =============  =============  =============  =============
Bench (commit)              Netlist             zero    ones           seed 1         seed 2         seed 3
==========================  ==================  ======  =============  =============  =============  =============
5b73683 (r09)               synthesized         --      FAIL fffffff   FAIL 38f0f9d   FAIL 057be0f   FAIL d557060
352b0bc                     synthesized         --      FAIL fffffff   FAIL 38f0f9d   FAIL 057be0f   FAIL d557060
4b924ba                     synthesized         --      pass           pass           pass           pass
50bb9e0 (present)           synthesized         --      pass           pass           pass           pass
50bb9e0 (present)           final               --      pass           pass           pass           pass
5b73683 (r09)               RTL                 pass    FAIL fffffff   FAIL 5b86ee6   FAIL 4706d4a   FAIL d57195a
50bb9e0 (present)           RTL                 pass    pass           pass           pass           pass
==========================  ==================  ======  =============  =============  =============  =============

The bench of 50bb9e0 is that of 36657e0, unchanged since then. The RTL
runs used ``+verilator+noassert``, because the row buffer assertion of
section 4 stops every RTL run from a non-zero start at its first edge.
They draw the random start over other variables than the netlist runs, so
the words differ. The r09 bench fails at RTL in the same way from every
non-zero start, which shows that the fault lies in the bench and not in
synthesis. No run on the present netlists fails.

4 Weaknesses and items not checked
==================================

* The row buffer's ``read_write_apart`` assertion has no reset
  qualifier. From every random or all-ones start it fires at 1 ns, on the
  first clock edge, before reset has acted. This is the case for
  the bench of 5b73683 and for the present one. Sign-off starts the RTL
  at zero and the netlists carry no assertions, so no sign-off check
  meets it. The RTL is frozen and the assertion is unchanged.
* The bench does not print which outcome a passing cut write had, so it
  is not known whether any of these runs took the write whole.
* The trial layouts of r12 were not run at gate level here.
* Only ``test=core_reset`` was run here. The other eleven bench runs were
  last run at gate level in r11.
* The r09 bench was not run on the final netlist. The r09 layout no
  longer exists, and every gate-level run of it had already failed on
  ``scan_out`` (*r09: second whole sign-off run*, section 3).

.. ===========================================================================
.. specification.rst : r2c block specification
.. ===========================================================================

=======================
r2c block specification
=======================

1 Function
==========

``r2c`` converts binary rows from the DMA engine into nested columns for the
filter engine of the query-offload accelerator. The accelerator holds four
copies, one per scan pipeline. Rows arrive on a 256-bit AXI4-Stream and are
written into an eight-bank row buffer. Four walkers read the rows back, one row
at a time each, and extract the leaf columns that the schema selects, in passes
of sibling leaves. The column builder packs the leaf values, list offsets and
validity bits into 16-word blocks of the column buffers, and the drain sends
each block as one packet on a second 256-bit AXI4-Stream. The schema and the
control registers are loaded over a 32-bit AHB-Lite port.

The block is one level, placed flat with 19 SRAM macros in ASAP7 with RVT and
LVT cells only, at 900 MHz (1111 ps) at the SS corner. The ports, the row
format, the descriptor format, the block format, the registers and the resets
are given in the *r2c interface* document, which this specification does not
repeat.

2 Clocks, resets and modes
==========================

The table below lists the clocks with their setup and hold uncertainty. They
are asynchronous to each other.

============  =====================  =====  =====  =====================================
Clock         Period                 Setup  Hold   Loads
============  =====================  =====  =====  =====================================
``core_clk``  1111 ps (10 ns shift)  33 ps  8 ps   datapath, registers, all 19 macros
``hclk``      2222 ps (10 ns shift)  67 ps  8 ps   AHB-Lite state machine, request side
============  =====================  =====  =====  =====================================

Two modes are timed. In ``func`` the scan inputs are 0. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. There are
eight scan chains: chains 0 to 6 hold ``core_clk`` flops and chain 7 holds
``hclk`` flops, so no chain crosses a clock domain, and no chain ends on a
synchronizer's first stage. Every flop is a scan flop except the stages of the
reset and clock-domain synchronizers. The chains are stitched by place after
the first global placement and reordered after the clock tree is built, so
that the flops of one leaf buffer follow each other and a scan link rarely
spans two leaves, which would need hold buffers. Clock gates are the kit's ICG
cell (ICGx4 or larger, LVT) behind the wrapper ``r2c_clock_gate``, with the
test enable driven by ``scan_en``, so that every flop and macro is clocked in
shift. The test enable of each SRAM gate is ``scan_en`` or ``sram_clock_on``
(``CONTROL[1]`` masked by ``test_mode``, *r2c interface*, section 5.2), which
is 0 whenever ``test_mode`` is 1. No flop stands behind an SRAM gate, so the
scan capture test cannot observe its enable, and the bit lets software clock
every SRAM in every cycle, as in release 1.0, should a gate's enable prove
faulty in the field. In a capture cycle (``scan_en`` at 0, ``test_mode`` at 1)
each gate follows its functional enable, so a gate enable stuck open or closed
shows in the captured flops behind it. ``test_mode`` keeps its other use, the
bypass of the reset synchronizers below.

The table below lists the clock gates. A gate's enable is sampled while the
clock is low, so it must settle before the rising edge like a flop's data.

=================================  =====  ==========================================
Gate                               Count  Enable
=================================  =====  ==========================================
Walker registers                   4      a job is active or offered, a bank is
                                          being released, or the output stage
                                          holds items
Column builder stream state        22     the stream's value or validity state
                                          changes, or reset
Column buffer write queues         11     a word or a block header is pushed
SRAM clock (one per macro)         19     the macro's own chip enable, held open
                                          by ``CONTROL.sram_clock_on``
Ingest staging entry               64     the entry is the column's put entry and
                                          the column is not full
=================================  =====  ==========================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer (``r2c_reset_sync``) in its own domain. The ASAP7 scan flops have
no asynchronous reset, so every other flop is reset synchronously from the
synchronized reset. ``row_tready`` and ``col_tvalid`` are also gated by the
raw ``core_rst_n``. With ``test_mode`` at 1 the synchronized reset is taken
from the port. The synchronized reset of a domain ends at the second edge of
its clock after the reset input rises, and the hclk copy of the core reset
two hclk edges after that (*r2c interface*, section 6.1).

Every AHB-Lite access crosses into the core domain by a four-phase request and
acknowledge handshake with two-stage synchronizers (``r2c_sync``). The address,
write flag and write data are held stable by the hclk side while the request
is up, and the read data and response by the core side while the acknowledge
is up. These registers have no reset, and their load enables come from
registered state only, without the reset that asserts asynchronously: the
transfer registers load at the first edge of the data phase, and the answer
registers in the cycle before the acknowledge rises. A reset that falls at
the edge that raises the request or the acknowledge therefore finds the whole
transfer or answer loaded, and a reset of one domain never changes a value
that the other is about to sample. A read's request rises at the edge that
loads the transfer, since its address and control come from the address
phase registers. A write's request rises one hclk edge later, because
``ahb_hwdata`` is taken from the port at that edge, and a manager in reset
may change it as soon as ``hresetn`` falls. A fall before the data edge
must therefore reach the input of every hclk register within one hclk cycle,
less setup, so that it clears the request before it can rise. The registers
cross as qualified data under
``set_max_delay`` of one core_clk period. A
synchronized copy of the core reset tells the hclk side to answer ERROR while
the core is in reset.

The minimum reset length (8 hclk and 16 core_clk cycles) covers the two
synchronizer stages of the own domain, the two stages of the status copy in
the other domain, and the return of any handshake to zero.

The reset ports carry a ``set_max_delay`` of one core_clk period that ignores
clock latency. The timer ends a path at a register's clear pin unless it is
told to follow the clear arc, so sign-off holds this bound only up to the
synchronizers' clear pins, the test bypass and the gates of ``row_tready``
and ``col_tvalid``. The own check ``reset-paths`` in the final checks of
every release follows the clear arcs at SS in ``func`` on extracted wires. It
holds every input that ``hresetn`` reaches to the same ``set_max_delay``,
which lies inside one hclk cycle, and every input that ``core_rst_n`` reaches
past its synchronizer to two core_clk periods from the port. The core needs
no tighter bound. A core register that takes the reset one edge later may
take one more beat or step first, which the reset then clears, because the
raw ``core_rst_n`` already holds ``row_tready`` and ``col_tvalid`` low, and
the descriptors, which the reset keeps, are written only from registers that
it does not change.

3 Units
=======

The table below lists the units. Each is one module file. SRAMs, clock gates
and synchronizers are behind wrappers (``r2c_sram_256x64``,
``r2c_sram_128x64``, ``r2c_sram_64x28``, ``r2c_clock_gate``, ``r2c_sync``,
``r2c_reset_sync``). Shared types are in ``r2c_pkg``.

=================  =================  =============================================================
Unit               Module             Function
=================  =================  =============================================================
Ingest             ``r2c_ingest``     Accepts rows, reads each header, assigns rows to lanes,
                                      stages words and writes the row buffer. Closes groups.
Row buffer         ``r2c_rowbuf``     Eight banks, the address steering into each bank and the
                                      read data select towards the walkers.
Walker             ``r2c_walker``     One dereference context with a four-level stack and its
                                      output FIFO. ``NUM_WALKERS`` instances (4).
Walk control       ``r2c_walk_ctrl``  Bank hand-over between ingest and walkers, group records,
                                      pass formation and descriptor fetch for all walkers.
Column builder     ``r2c_colbuild``   Merges walker output in row order and packs the streams.
Column buffer      ``r2c_colbuf``     Eight value and offset banks, two validity banks, block
                                      allocation and the closed-block queue.
Drain              ``r2c_drain``      Sends closed blocks on the column output and frees them.
Schema store       ``r2c_schema``     The 64x28 descriptor SRAM and its access arbitration.
Configuration      ``r2c_ahb``        AHB-Lite subordinate, the handshake, the core-domain
                                      registers and counters.
=================  =================  =============================================================

The instance names in ``r2c`` are ``u_ingest``, ``u_rowbuf`` (banks
``g_bank[0..7].u_sram``), ``g_walker[0..3].u_walker``, ``u_walk_ctrl``,
``u_colbuild``, ``u_colbuf`` (banks ``g_value[0..7].u_sram`` and
``g_valid[0..1].u_sram``), ``u_drain``, ``u_schema`` (``u_sram``) and
``u_ahb``. Each SRAM wrapper names its macro ``u_macro``. The layout scripts
find objects by these names.

3.1 Row buffer and lanes
------------------------

The row buffer has four lanes of two banks each: banks w and w + 4 form lane w,
and bank side s (0 or 1) of lane w is bank w + 4s. Row i, counted from reset
across groups, goes to lane i mod 4 and is stored whole in one bank of that
lane, from the bank's next free word on. The ingest fills one bank of a lane
while walker w reads the other, so reads and writes never meet in a bank. Each
lane is handed over on its own. Walker w takes its new bank as soon as the
lane's last row of the group is written and it has finished the old bank, and
the ingest takes a bank back as soon as its walker has left it. A lane that
receives no row of a group keeps its fill bank.

The ingest knows the row length from the header in the first beat. It closes
a group after G rows, after a row with ``row_tuser``, or before a row that does
not fit the free words of its lane's fill bank. A row fits when its header
length L, or one word when L is 0 or over 256, is at most the free words of the
fill bank. A row whose ``row_tlast`` comes early is judged on its L. A discarded row is stored as
one header word with bit 63 set and L = 1, which the walker reads as a null row.
When the length mismatch is seen only at ``row_tlast``, the ingest rewrites the
stored header and takes back the words it wrote.

The ingest receives four words of a row per cycle, and a bank takes one word
per cycle, so up to four rows are written into the four lanes in parallel from
a staging store. With 128-byte rows each lane receives one word per cycle on
average, so a lane has no spare write cycle and the staging must hold the words
that wait for a bank at a hand-over. The steady state needs 28 words in all
with one cycle between arrival and write, but a store shared at word level
would need four 28-to-1 read multiplexers, so each lane has a store of its own
of 16 words (four columns of four, word k of a beat in column k).

3.2 Walk
--------

A walker holds, for each of four levels, the object base, its count, the
current element index and the current bitmap word. It walks every row of its
bank once per pass, row after row, and every pass of the group in order. The
walk of one row in one pass reads, in this order:

1. the row header (L and N);
2. for each level k below the leaf level, the bitmap word and the slot of the
   node (a field index), or, for the array step, each element's bitmap word
   (once per 64 elements) and slot in turn; for a node that is an object, its
   count word and its first bitmap word when needed;
3. at the leaf level, the bitmap word (when not held already) and the slot of
   each leaf of the pass in descriptor order, or each element for the array
   step.

A null node, a field index at or beyond its count, and a failed check read
nothing beneath the node. Every word read counts one in ``READS``. The
reference model (model/) gives the exact order.

The walk below is exact. It fixes the order of reads, the items and the
error counts, and the reference model implements the same steps. A pass has
depth D, shared steps ``step[0..D-2]``, n leaves with ``leaf_step[j]`` and
``leaf_width[j]``, and ARRAY = 63.

::

    A pass P has: D = depth (1..4); shared steps step[0..D-2]; n leaves (1..8) with leaf_step[j] (the step at level D-1) and leaf_width[j] (0 = 8 bytes, 1 = 4, 2 = 2, 3 = 1); first_column; ARRAY = 63. If a leaf_step is ARRAY the pass has exactly one leaf. is_list(k) for k < D-1 is true when the step at level k+1 (step[k+1] if k+1 < D-1, else leaf_step[0]) is ARRAY.

    An object is (base word address in the bank, count N, B = ceil(N/64) bitmap words); slot i is at base + 1 + B + i; null bit i is bit (i mod 64) of word base + 1 + i/64 (1 = null). The row is the object at its own base with N from the header.

    walk_row(row_base):
      h = READ(row_base)                                   # always the first read
      if h[63] == 1:  L = 1; row_err = 1; row_present = 0   # discarded row, stored as one header word; not counted again
      else: L = h[15:0]; N = h[47:32]; B = ceil(N/64)
            if 1 + B + N <= L: row_err = 0; row_present = 1
            else:              row_err = 1; row_present = 0; ERRORS += 1
      root = object(row_base, N, B)
      visit(0, root, row_present, err_here = row_err)
      emit ROW_END                                          # next row's base = row_base + L
    visit(k, obj, present, err_here):                       # applies the step at level k to obj
      if k < D-1:
        if step[k] != ARRAY:
          (p, child, e) = child_object(obj, present, step[k])
          emit VALID(level k, present p, error e or err_here)
          if is_list(k): emit COUNT(level k, count = p ? child.N : 0, error e or err_here)
          visit(k+1, child, p, 0)
        else if present:
          for i in 0 .. obj.N-1:
            (p, child, e) = child_object(obj, 1, i)
            emit VALID(level k, p, e); if is_list(k): emit COUNT(level k, p ? child.N : 0, e)
            visit(k+1, child, p, 0)
      else:                                                 # leaf level
        if leaf_step[0] != ARRAY:
          for j in 0 .. n-1: (p, v) = leaf_value(obj, present, leaf_step[j], leaf_width[j]); emit VALUE(leaf j, p, v, error err_here)
        else if present:
          for i in 0 .. obj.N-1: (p, v) = leaf_value(obj, 1, i, leaf_width[0]); emit VALUE(leaf 0, p, v, error 0)
    is_null(obj, i): reads word obj.base + 1 + i/64 unless that word of that same object instance is the bitmap word already held for it (one bitmap word is held for each object on the current path: the row and each object beneath it; a new object instance starts with none held), then tests bit i mod 64
    child_object(obj, present, i):
      if not present or i >= obj.N: return (0, none, 0)     # no read, no error
      if is_null(obj, i): return (0, none, 0)
      s = READ(obj.base + 1 + obj.B + i); O = s[31:0]; S = s[63:32]
      if O mod 8 != 0 or S mod 8 != 0 or O < 8 or S < 8 or O + S > 8L (33-bit sum): ERRORS += 1; return (0, none, 1)
      c = READ(row_base + O/8); Nc = c[31:0]; Bc = ceil(Nc/64)
      if 8 * (1 + Bc + Nc) > S (wide enough arithmetic, Nc up to 2^32-1): ERRORS += 1; return (0, none, 1)
      return (1, object(row_base + O/8, Nc, Bc), 0)
    leaf_value(obj, present, i, width):
      if not present or i >= obj.N or is_null(obj, i): return (0, 0)   # value 0 when null
      s = READ(obj.base + 1 + obj.B + i); return (1, s masked to its low 8/4/2/1 bytes)
    Every READ counts one in READS. A read whose word lies beyond the bank (address over 255) reads the wrapped address; it can only happen after a check that fails, whose result is then dropped, or inside a row that passed its checks, so it cannot matter.
    Reference count: a row of the reference workload (header L=16, N=14, no nulls, six depth-1 leaves 0..5 of width 8) takes exactly 8 reads: header, bitmap word, six slots.

Each walker completes one read per two cycles. The loop runs from the bank
address back to itself:

- W1: the bank read (218 ps after the clock), the lane's bank select, and the
  extraction of offset, length, count, bitmap bit or leaf value;
- W2: the add of the child's word offset to the row base, and the steering of
  the next address into the walker's bank.

The loop uses the bank on every second cycle only. In the free cycle the walker
reads the header of its next row (the next row of the pass, or the first row of
the next pass), whose address (row base plus L) is known once the current
header is read. The next row then starts with its header in hand, so a row
of the reference workload takes 14 cycles instead of 16. The order of the
reads changes but not their count.

The 32-bit bounds checks of an object slot and of a count word run in a third
stage (W3). The walker issues no read beneath an object before its check has
passed, because such a read would count in ``READS`` although the walk does not
make it. An object dereference therefore takes three cycles, and the add of the
object's word offset to the row base moves into W3, so W2 only selects among
registered addresses. The row check sits in W1 and costs no cycle. A failed
check makes the node null with its error flag set and counts one in ``ERRORS``
in each pass that meets it.

Each walker writes its output items into its own FIFO of 16 entries: a leaf
value with its validity bit (``ITEM_VALUE``), an ancestor validity bit
(``ITEM_VALID``), a list element count (``ITEM_COUNT``) and an end of row
(``ITEM_ROW_END``), each with its leaf or level index and an error flag.

3.3 Passes and descriptor fetch
-------------------------------

Walk control reads the descriptors of the next pass from the schema store, one
per cycle, and forms the pass by the rule of the interface document (section
3.3). It offers the pass to the four walkers and the column builder, which take
it at the start of the pass, and fetches the following pass once all five have
taken it. ``pass_valid`` then falls for at least one cycle before the next
offer, and each taker takes an offer at most once while ``pass_valid`` stays
high. Walk control's idle flag leaves out the pass fetched ahead, which a
schema write discards. Passes follow each other cyclically: after the last pass of the
schema (the first ``COLUMNS`` descriptors), the first pass follows for the next
group. A walker with no row in a group still takes each of the group's
passes, so every taker sees the same sequence. An accepted write of a
descriptor or of ``COLUMNS`` is only possible while idle and restarts the
sequence at the first pass. A core reset withdraws the offer and clears the
record of which takers have it, so the first offer after the reset waits for
all five, even where some had taken the withdrawn pass.

3.4 Column build and drain
--------------------------

The column buffers are a pool of 16-word blocks: 128 blocks in the eight value
and offset banks and 16 in the two validity banks. A value or offset block
lies across the four banks of one set (banks 0 to 3 or 4 to 7), with word j of
the block in bank j mod 4 of its set at line j / 4, so the drain reads one line
of four words per cycle. A validity block takes 16 consecutive words of one
validity bank.

For each pass the builder takes row r of the group from walker (f + r) mod 4,
where f is the lane of the group's first row, so rows leave in stream order
without tags. It accepts up to two items per cycle, the full output rate of four
walkers. Each stream of the pass owns one open block, allocated at its first
word. A full block stays open until its stream's next word arrives, so that
the last flag is known when it is queued. At the end of the pass every stream
queues its open block with last set, and a stream that has written nothing
queues an empty block. The header (column, kind, level, word count, last,
error) of each closed block goes into the closed-block queue, which the drain
follows, reading one line per cycle, sending it as one beat, and returning the
block to the free list. The builder waits only for a free block, and the drain
always frees blocks, so no schema or row mix deadlocks the buffers.

3.5 Unit interfaces
-------------------

The tables below give the signals between the units. ``w`` is a walker and
lane index (0 to 3), ``s`` a bank side. All are in the core clock domain.

Ingest to row buffer, for each lane. The outputs are registers.

=====================  ======  ==============================================
Signal                 Width   Meaning
=====================  ======  ==============================================
``write[w]``           1       write one word into lane w
``write_side[w]``      1       bank side s (bank w + 4s)
``write_addr[w]``      8       word address in the bank
``write_data[w]``      64      the word
=====================  ======  ==============================================

Walker to row buffer. The address comes straight from the walker's W2 logic,
and the read data reaches the walker in the next cycle straight from the bank
through the lane's side select.

=====================  ======  ==============================================
Signal                 Width   Meaning
=====================  ======  ==============================================
``read[w]``            1       read one word from lane w
``read_side[w]``       1       bank side
``read_addr[w]``       8       word address in the bank
``read_data[w]``       64      the word, one cycle after ``read``
=====================  ======  ==============================================

Walk control and ingest. A lane's closing record is given once the lane's
last row of the group is completely written (at once when the lane has no row
in the group). The ingest's writer goes on into the other bank in the cycle after a
close when ``other_ready`` shows it free, without waiting for ``fill_side`` to
move, because a lane has no write cycle to spare on the reference workload.
Walk control moves ``fill_side`` two cycles after a close, so the writer keeps
the side that it last closed with rows and takes a close as still on its way
while ``fill_side`` equals that side. Closes of one lane in consecutive cycles
then each leave the writer on the bank that walk control hands over next.

=======================  ======  =======  ====================================
Signal                   Width   From     Meaning
=======================  ======  =======  ====================================
``fill_side[w]``         1       ctrl     bank side that the ingest fills
``fill_ready[w]``        1       ctrl     that bank is free to be written
``other_ready[w]``       1       ctrl     the other bank of the lane is free
``lane_close[w]``        1       ingest   pulse: lane's part of a group is written
``lane_rows[w]``         5       ingest   its row count, 0 to 16
``group_close``          1       ingest   pulse: a group is closed
``group_rows``           7       ingest   its row count, 1 to 64
``group_first_lane``     2       ingest   lane of its first row
=======================  ======  =======  ====================================

Walk control and walker w. A job is one bank of one group. The walker owns
the bank from ``job_take`` to ``job_done``.

=======================  ======  =======  ====================================
Signal                   Width   From     Meaning
=======================  ======  =======  ====================================
``job_valid[w]``         1       ctrl     a job is waiting
``job_side[w]``          1       ctrl     its bank side
``job_rows[w]``          5       ctrl     its rows, 0 to 16
``job_take[w]``          1       walker   pulse: job taken
``job_done[w]``          1       walker   pulse: every pass of the job walked
``pass_valid``           1       ctrl     ``pass`` holds the next pass
``pass``                 pass_t  ctrl     the pass (``r2c_pkg``)
``pass_take[w]``         1       walker   pulse: pass taken
=======================  ======  =======  ====================================

Walker w to column builder. The builder sees the two oldest items and pops up
to two per cycle.

=======================  ======  =======  ====================================
Signal                   Width   From     Meaning
=======================  ======  =======  ====================================
``item_count[w]``        2       walker   items visible: 0, 1 or 2
``item_head[w][0..1]``   item_t  walker   the oldest two items
``item_pop[w]``          2       builder  items taken this cycle, 0 to 2
=======================  ======  =======  ====================================

Walk control and column builder: the builder is the fifth taker of
``pass`` (``pass_take_build``), and takes the group records (``group_valid``,
``group_rows``, ``group_first_lane``, ``group_take``) in close order.

Walk control and schema store: ``desc_read`` and ``desc_index`` (6 bits), with
``desc_data`` (28 bits) one cycle later. The schema store gives walk control
priority over the configuration port, whose request waits a cycle.

The configuration unit gives ``cfg_enable``, ``cfg_group`` (7 bits),
``cfg_columns`` (7 bits) and the pulse ``cfg_changed`` on every accepted write
of ``GROUP``, ``COLUMNS`` or a descriptor. ``cfg_busy`` is high while an
accepted descriptor write is still in the schema store and while
``cfg_changed`` is high, and the ingest holds the first beat of a new group
until it falls. It takes the idle flags of the
ingest, walk control, builder and drain and the counter pulses
(``count_row``, ``count_discard``, ``count_error``, ``count_block`` and
``count_read``; the last two may add up to four in a cycle).

4 Throughput
============

Ingest takes four beats of a 128-byte row, so it accepts one row per four
cycles. On the reference workload (*r2c interface*, section 7) each row takes
eight reads, and a walker completes one read per two cycles, so one walker
needs 16 cycles per row and four walkers need 16 / 4 = 4 cycles per row. Each
lane's bank then alternates 256 cycles of writing (16 rows of 16 words) and 256
cycles of reading, exactly two groups' arrival time. With no slack, every cycle
between the last write of a bank and the walker's first read, and between the
walker's last read and the ingest's next write, is lost for good, because a lane
writes exactly as fast as its rows arrive. The ingest's unit test measured 4.01
cycles per row with one cycle of hand-over and 4.08 with six. The walker
therefore reads the next row's header in the free cycle of its loop (section
3.2), so a reference row takes 14 cycles and a bank of 16 rows about 226,
which leaves about 30 cycles a group for the hand-over. The builder must take
the walkers' output of up to two items per cycle (six values and an end of
row per row). The testbench prints ``FIGURE cycles_per_row`` as the
number of cycles from the first accepted beat of the first row to the last
accepted beat of the last row, plus one, divided by the number of rows, and
``FIGURE reads_per_row`` from ``READS``. The limit on cycles per row is 4.0.

5 Memories
==========

The 19 macros are the kit's fakeram views. The table below gives their use.

=====================  =====  ===================  ===============  ========================
Use                    Count  Kit macro            Size (um)        Pins
=====================  =====  ===================  ===============  ========================
Row buffer banks       8      ``fakeram_256x64``   16.72 x 42.00    one 42 um edge, M4
Value and offset       8      ``fakeram_256x64``   16.72 x 42.00    one 42 um edge, M4
Validity               2      ``fakeram7_128x64``  16.72 x 21.60    one 21.6 um edge, M4
Schema descriptors     1      ``fakeram7_64x28``   14.63 x 6.00     the 6 um edge, M4
=====================  =====  ===================  ===============  ========================

The macro area is 12,046 um2. Each macro has a typical view only, read data
218 ps after the clock, and 50 ps setup and hold on its inputs, and sign-off
derates them by 10%. Each wrapper clocks its macro through a clock gate
enabled by the macro's chip enable, so a macro sees a clock edge only in a
cycle in which it is read or written, and its read data holds in between.
The kit's Liberty charges a macro's internal power on every clock edge
whatever its enable, where a real SRAM draws less while deselected, so the
power that the gates save is an estimate that rests on that model. The kit ships empty models for the 128x64 and 64x28
macros, and its 256x64 model ORs each write into the old word, so the project
keeps its own behavioural models of all three in tb/models/.

6 Size
======

``NUM_WALKERS`` is 4. The ingest spreads its rows evenly over the four lanes,
so five or six walkers would share lanes and add cells without adding rate,
and three would miss the throughput limit. The parameter keeps the range 3 to
6 in the RTL, and only 4 is built and verified.

The first estimate was about 50,000 cells, of which roughly 9,000 flops, plus
about 3,000 hold buffers on the macro inputs. The first synthesis with four
walkers (run r03) gave 94,808 cells with 21,820 registers and 13,811 um2 of
logic, so the planned size is corrected to about 95,000 cells and 22,000
flops, within the ceiling of 100,000 cells. The table below gives where the
registers lie, from the synthesis of each unit alone.

==========================  ======  =========
Unit                        Cells   Registers
==========================  ======  =========
Walker (each of four)       9,572   2,204
Ingest                      19,529  5,525
Column builder              10,002  2,136
Column buffer               18,137  4,042
Walk control                3,492   868
Configuration               1,393   367
Drain                       1,275   389
==========================  ======  =========

The walkers' 16-item output FIFOs, the ingest's staging of 16 words per lane
and the column buffer's bank write queues hold most of the registers. With
the ingest's staging entries on gated clocks, their write multiplexers are
gone, and synthesis gives 86,946 cells (release 1.1, against 94,402 at 1.0).
Release 1.2 synthesizes to 88,350 cells as sign-off counts them (run r17),
with the revision register and its 24 kept cells. The RTL of full-layer
revision 1.5, which adds ``CONTROL[1]`` and the mends of sections 2 and 3.5,
synthesizes to 87,370 cells at 1,111 ps and to 88,037 at the grade's 1,000 ps
(run r32). The layout adds 900 spare cells and their 150 tie cells (section
10). Each of the large buffers was
sized for the rate on the reference workload: the column buffer with
two-entry queues reached only 4.72 cycles per row in its unit test.

7 Floorplan and clocking
========================

The outline is a rectangle of about 1.5 to 1, taller than wide, with the row
input on the west edge, the column output on the east edge, AHB-Lite on the
north edge and the test ports on the south edge. It was derived at RTL freeze
from 52% starting utilization (standard cells, taps and macros over the core)
of the frozen netlist, and is now held fixed in the flow settings. The table
below gives the derivation, with flops counted at the size of their scan
twins and each port with its buffer.

===============================  ===================
Item                             Value
===============================  ===================
Standard cells                   15,769.0 um2
Macros (19)                      12,045.9 um2
Taps (about 9,500)               276.9 um2
Core area at 52%                 54,022 um2
Core, 1.5 to 1, on the grid      189.648 x 285.120 um
Die, 2.16 um margin              193.968 x 289.440 um
===============================  ===================

The core width is a multiple of 0.432 um (sites and M5 tracks) and its height
a multiple of 2.16 um (rows and the macros' M4 pin pitch), so that macros
placed on that grid stay on track. The data flow runs west to
east: the row-buffer banks stand in two columns near the west edge with the
ingest between them and the row pins, each walker sits beside its lane's two
banks, and the column builder, the value and offset banks and the drain follow
towards the east edge. The validity banks and the schema SRAM sit in the
north-east near the AHB-Lite pins. Each macro faces the logic that uses it
with its pin edge, and the hold buffers of the macro inputs are placed in rows
next to the pin edges. Signals route on M1 to M7, and M8 and M9 carry the
power mesh, fed over the block's M9 pins.

``core_clk`` enters at the middle of the west edge and is carried to the centre
of the core, from where a balanced tree on M5 and above reaches every flop and
all 19 macros. The limits are 350 ps of insertion delay and 80 ps of skew at
the SS corner. Every clock cell is LVT. Each macro's clock gate is hung on the
register tree after the tree is built, beside the nearest leaf buffer, and
its feed is sized so that the macro's clock pin sees the edge 12 to 24 ps
after its reference registers on placed estimates. The row-buffer macros are clocked
together with the walker registers or slightly later, never earlier, because
an early macro clock takes time from W2, the tight path, and gives it to W1.
Hold at the macro inputs is met with buffers on the short paths, mainly the
write path.

8 Timing budget
===============

W2 is the tight path. At SS with 5% OCV it holds a register's clock-to-output,
the selection of the next address among registered ones (the add of an
object's word offset sits in W3), the steering mux, the wire to the bank and
the 50 ps macro setup, within 1111 - 33 = 1078 ps. W1 holds the
218 ps macro read plus 10% derate, the wire back, the side select and the word
extract. The walkers therefore sit within about 60 um of their banks.

The port budgets below apply in ``func``. Each counts from the mean clock
arrival at the port registers, and every port is registered directly inside the
block, except ``row_tready`` and ``col_tvalid``, which also pass the reset gate.

===========  =================  ==================  ===========
Ports        Input delay (max)  Output delay (max)  Clock
===========  =================  ==================  ===========
``row_*``    500 ps             445 ps              ``core_clk``
``col_*``    500 ps             445 ps              ``core_clk``
``ahb_*``    1000 ps            1000 ps             ``hclk``
===========  =================  ==================  ===========

Minimum delays are 0 ps. Every port is driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 10 fF. Crossings between ``core_clk`` and ``hclk`` are bounded by
``set_max_delay`` of 1111 ps with the hold check removed.

9 Verification
==============

The reference model (model/) turns a configuration and a row stream into the
expected column blocks and counters. Its generator writes each test case as a
folder tests/cases/NAME/ of three files, which the testbench reads with
``$readmemh``. The files hold data only.

``stim.hex`` holds one record per line, exactly 76 hex digits (304 bits), and
ends with a record of type 0. The table below gives the records.

=====  ===================  ====================================================
Type   Record               Fields
=====  ===================  ====================================================
0      end of stimulus
1      row beat             ``[289]`` row_tuser, ``[288]`` row_tlast,
                            ``[287:256]`` row_tkeep, ``[255:0]`` row_tdata
2      register write       ``[11:0]`` byte address, ``[63:32]`` write data,
                            ``[64]`` 1 when the write must end in ERROR
3      wait until idle      every expected block so far received and
                            ``STATUS.idle`` read as 1
=====  ===================  ====================================================

The type is in bits ``[303:300]``.

``expect.hex`` holds one column beat per line, exactly 80 hex digits (320
bits), in the model's order, and ends with a line of type 0. Bits
``[319:316]`` hold the type (0 end, 1 beat), ``[309:304]`` col_tid,
``[303:296]`` col_tuser, ``[288]`` col_tlast, ``[287:256]`` col_tkeep and
``[255:0]`` col_tdata. The order among the streams of one pass is free, so the
testbench compares the beats of each stream key (col_tid, kind, level) in
order and checks that exactly the expected set arrives.

``counts.hex`` holds five lines of 8 hex digits: the expected final ``ROWS``,
``DISCARDS``, ``ERRORS``, ``BLOCKS`` and ``READS``.

The design description lists the testbench's twelve runs, the most that
sign-off takes. Five more runs are the sign-off configurations' extra bench,
which coverage and mutants run, and ``tb/run.sh`` runs all seventeen. Four
of them, ``lane_close`` and ``config_race`` with two seeds each, build their
cases in the testbench from the model's walk for schemas of depth-1 field
leaves: a lane's part of several groups closing in consecutive cycles, and
``GROUP``, ``COLUMNS`` and descriptor writes against the first beat of a row
at every ``core_clk`` spacing. The fifth is ``both_reset`` with the nine-pass
``wide`` case as the traffic that the resets cut and the ``deep`` case after
them. At seed 1 its fourth reset falls while the walkers have taken a pass
that the column builder has not, so the first pass after the resets must
reach all five takers (section 3.3). The twelve runs reset the core in
mid-traffic only in the one-pass ``batch16`` case, where a taker that missed
that pass would take an equal one from the next offer.
``tests/unit/ahb_skew_tb.sv`` drives two
copies of the AHB unit whose reset falls just before and just after the
edge that raises the request or the acknowledge, and requires the copies'
transfer and answer registers to agree (``make unit-skew``). The same bench
writes ``CONTROL``, ``COLUMNS`` and two descriptors with ``hresetn`` falling
90, 60 and 30 ps before each of the first four edges of the data phase,
the bus data going to 0 20 ps after the fall and the unit seeing the reset
100 ps after it, and requires each register to hold its old or its new
value.

10 Release 1.5 and metal-only changes
=====================================

Releases 1.5, 1.6 and 1.7 are full-layer revision 1.5, each a full layout of
the same RTL: release 1.5 at 900 MHz in release 1.2's outline (this section),
release 1.6 at 1 GHz in the same outline (section 11) and release 1.7 at
900 MHz in a smaller die (section 12). They succeed releases 1.2.1, 1.3 and
1.4. Releases 1.0 to 1.4, 1.2.1 included, are withdrawn, because they carry
four faults that revision 1.5 mends: closes of one lane in consecutive
cycles could overwrite a bank just closed (section 3.5), a row could open a
group before an accepted configuration write had acted (section 3.5), a
reset at the launch or decode edge could raise the request or acknowledge
over a partly loaded transfer or answer, and a write took its data from
``ahb_hwdata`` in the edge that raised the request, so an AHB reset could
write the bus manager's reset data (section 2). The layouts of run r31 mend
the first three only and are withdrawn; those of run r32 mend all four.

Once a release is handed off, its base layers are taken as fixed, and a
later change of its function is made in the metal layers only, from the
spare cells that its layout already places and by rewiring the metal
revision bits of the ``REVISION`` register (*r2c interface*, section 5.2).
No such change has been made on releases 1.5, 1.6 and 1.7, which read metal
revision 0.

10.1 Spare cells
----------------

The spare cells stand in 40 clusters on a grid of five columns, one down the
middle of each channel between the macro columns, and eight rows 35.64 um
apart in release 1.2's outline (section 12.3 gives release 1.7's). They are
placed and fixed after the tap cells and before any logic, and every later
stage keeps them. The walker strip between the two row-bank columns is about
33 um wide, so its centre lies more than 30 um from any cell outside it, and
its five clusters beside the banks are small ones, to leave room for the
walkers' W2 logic. Every placed logic cell must lie within 30 um of a cluster,
so that an ECO's new wires stay short. The table below gives the contents of
each kind of cluster and the reason for each cell.

==========================  =====  =====  ====================================================
Cells                       Full   Small  Use in an ECO
==========================  =====  =====  ====================================================
``INVx2``, ``INVx4``        2, 2   1, 1   a polarity change, a select inverter for the mux
``BUFx2``, ``BUFx4``        2, 2   1, 1   buffering a longer or loaded net, hold delay
``NAND2x1``, ``NOR2x1``     3, 3   1, 1   any small function, as universal gates
``AOI21x1``, ``OAI21x1``    1, 1   1, 1   a two-level function in one cell, such as an added
                                          term in an enable or a condition
``AOI22x1``, ``OAI22x1``    1, 1   0, 0   the same with two product or sum terms
``XOR2x1``                  1      1      a compare or parity bit, a counter fix
``AO22x1``                  1      1      a 2:1 multiplexer with an inverter on the select,
                                          since the kit has no multiplexer cell
``DFFHQNx1``                2      2      a register bit, such as a delayed or held signal,
                                          of the kind that synthesis maps registers to
LVT ``INVx2``, ``NAND2x1``  1, 1   1, 0   a fix on a path short of slack
==========================  =====  =====  ====================================================

Every cell is RVT except the LVT ones in the last row, and none is SLVT. A
full cluster holds 24 cells and a small one 12, so the 35 full and 5 small
clusters hold 900 cells (820 gates and 80 flops), about 1 % of the logic
cells, with 150 tie cells for their inputs, 110.1 um2 in all. Inputs are tied
low through the cluster's own tie cells and outputs are left open. The spare
flops are non-scan and on no chain. Their clock pins are on ``core_clk`` from
the start, so the clock tree reaches them from a nearby leaf and a later
change can use them without touching the tree. Every spare instance, tie
cell and net has the prefix ``spare_``, which nothing else in the design
matches.

10.2 Metal revision bits
------------------------

Each of the eight metal revision bits is a tie-high cell, a kept buffer and a
tie-low cell placed side by side (``r2c_metal_bit``), and the buffer drives
the register's read multiplexer. At metal revision 0 every buffer's input is
on its tie-low cell and every tie-high output is open, so a bit is flipped by
moving one wire between neighbouring cells. Synthesis keeps all three cells
of every bit, and the layout keeps them in place through the tie repair and
every later stage.

10.3 Metal-only changes
-----------------------

A change made in the metal layers only leaves the release's RTL and scripts
as they are, so that make still rebuilds the release's database. The change
is a script on that database, which only connects spare cells and existing
cells, without adding, removing, moving or resizing a cell or a filler. A net
that gains or loses a pin keeps its wire, less the branch to a lost pin, and
only new nets and new branches are routed, with every other wire held. Its
RTL change is a patch that make applies to a copy of the RTL. It has its own
sign-off configuration with the release's limits, whose frozen table keeps
the base layers, pins, pin order and outline against the release's database,
and whose equivalence and RTL checks read the patched RTL. The start database
must be the release's own, so the change stops when the rebuilt final DEF's
sha256 differs from the release's. The ``REVISION`` register's metal revision
is raised with every such change.

Release 1.2.1 was made this way on release 1.2's database, as metal revision
1 (``REVISION`` 0x5232_1201). It added ``CONTROL[1]`` from 36 spare cells:
the register bit on a spare flop, its mask by ``test_mode``, its read-back,
and the OR with ``scan_en`` at the test enable of each of the 19 SRAM gates.
Full-layer revision 1.5 holds the same function in the RTL. The patches,
layout edits, used spares and make files of that change are kept in eco/,
outside the build and CI, and rebuild release 1.2.1 at commit bb3c442
(``make signoff-1.2.1``). They show the steps that a later change on a
database of release 1.5, 1.6 or 1.7 takes (*r2c hand-off note*, section 7).

10.4 Release 1.5
----------------

Release 1.5 is the main implementation. The RTL is synthesized at 1,111 ps
and laid out with release 1.2's outline, floorplan, pins, settings and hooks,
so that its abstract and pin order are release 1.2.1's byte for byte, and it
takes 1.2.1's place at the top with new timing models only. It uses no spare
cell. Its figures of the block's clock tree, Vt mix and power are given in
the *r2c hand-off note*.

Release 1.5's layout of run r32 passed sign-off in that run with every
applicable check passing (SIGNOFF PASS, 29 checks), at +62.3 ps of setup
and +12.5 ps of hold over every corner and mode, 105.08 mW against the
limit of 120.0 mW, a static drop of 1.43 % on VDD and 1.15 % on VSS, and
no SLVT cell, with 92.2 % RVT and 7.8 % LVT cells. With ``sram_clock_on``
at 1 the block draws 130.34 mW. Runs r34 and r35 rebuilt the same layout,
and their sign-off runs passed again with the same figures.


11 Release 1.6: the 1 GHz grade
===============================

Release 1.6 is a second implementation of the block, for the accelerator's
faster grade, with ``core_clk`` at 1,000 ps at the SS corner with OCV. Ports,
registers and cycle behaviour are those of release 1.5,
``CONTROL.sram_clock_on`` included, and ``REVISION`` reads 0x5232_1500, since
the two grades are told apart outside the block. Synthesis, placement, clock
tree and routing are made again, in the outline, pins and pin order of
release 1.2, which release 1.5 keeps, so that the faster part takes the same
place at the top. Macros may move inside the outline. Release 1.6 succeeds
release 1.3 with the same outline, pins and abstract.

The table below gives what changes against release 1.5. Every other target
stays as it is.

==========================  ==================================================
Item                        Release 1.6
==========================  ==================================================
``core_clk`` in ``func``    1,000 ps; ``hclk`` stays at 2,222 ps, and both
                            run at 10 ns in ``shift``
Crossings, reset assertion  bounded by one ``core_clk`` period, 1,000 ps
Port budgets                unchanged in ps: the neighbours' share of each
                            path does not shrink with this block's clock
Drop                        at most 3 % per rail, with 3.34, 1.67 and 0.56 mW
                            per macro (full rate at 1 GHz)
Power                       at most 133.3 mW at TT on the workload with
                            ``sram_clock_on`` at 0, which keeps 1.1's energy
                            per row; with the bit at 1, stated only
==========================  ==================================================

11.1 Build from a copy
----------------------

Release 1.6 is built from a copy that make writes into ``build/grade/src``:
the RTL and testbench as they stand, with a design description that gives
``core_clk`` at 1.000 ns. The grade has no RTL patch of its own. It has its
own constraints (``constraints/r2c_1g_*.sdc``), flow settings
(``flow/config_1g.mk``) and sign-off configuration (``signoff/r2c_1g.toml``),
whose frozen table keeps ports, pins, pin order and outline against release
1.5's final DEF from the same build.

An RTL change for timing needs a report that shows that the path cannot close
in the layout. It must keep the function exactly (the testbench as it stands,
equivalence at the ports), the two-cycle dereference loop and the rate, and
may change no register that software reads. A change for the grade alone is
a patch in ``grade/``, which make applies to the copy.

11.2 Testbench for a drifting phase
-----------------------------------

The grade runs the block's testbench at its own clock, so the testbench must
judge the two asynchronous clocks at any phase. It runs
``hclk`` at 2.224 ns, 2 ps longer than twice the 1.111 ns ``core_clk``
(0.09 % off the nominal period), so that the phase between the clocks moves
by 2 ps per ``hclk`` cycle at 1.111 ns and by 224 ps at 1.000 ns. Every run
bins its ``hclk`` edges by phase against ``core_clk`` into 16 bins and fails
unless it meets all of them.

Where an outcome depends on the order of two edges of different clocks, the
testbench takes it from the simulated edges, with the first synchronizer
stage sampling at the first edge after a change (*r2c interface*, section
6.1). Within 25 ps of an edge of the receiving clock it accepts the count
from either edge and either answer, and then holds the answer to the
access's effect (section 5.3 of the same document). The sweep of core resets
across an access's answer window starts each access at a chosen phase,
alternates accesses without a reset with the tries, and judges each try
against edge N - 2 of the references on both sides of it.

11.3 Closure by path class
--------------------------

Release 1.2's routed database, timed at 1,000 ps on extracted wires at SS,
failed by -79.3 ps over 1,491 endpoints, most of them data registers of the
column buffer's bank queues, with the row-bank addresses (W2) and the walker
registers (W1) after them. The first placed trial of the grade (run r22) met
the dereference loop on placement estimates and left the row input into the
ingest, the column builder's paths into the bank queues and one walker
register failing. Closure goes by class, each at its cause: hold delay on the
macro inputs only on branches that carry no setup-critical path, LVT on the
loop's cones and the walkers near their banks for W1 and W2, balanced leaves
and driver sizing for the bank queues before any RTL change, and synthesis at
the 1,000 ps clock. Every hold buffer left on a path within 100 ps of the
setup limit is reported with its path.

11.4 Closure
------------

The grade closed without an RTL change of its own. Synthesis at 1,000 ps and
the layout with release 1.2's floorplan, settings and hooks bring every path
class to zero failing endpoints on extracted wires, and a hold stage after
routing keeps hold delay off setup-critical segments. Global routing keeps a
reserve of 5 % on M6, the only horizontal layer over the SRAMs, which
carries no pin, so its reserve only leaves the detailed router slack. At
15 % or 10 % an edge's 8 tracks round down to 7. On the grade's first layout
of revision 1.5 (commit 5f20443), one M6 edge over value bank 7, where the
east strip's drain logic reads value banks 0 to 3, needed all 8. Release 1.5
keeps the same 5 % since run r32, in which one M6 edge at row bank 7's pin
edge, between row banks 6 and 7, needed one track more than 15 % left.

The table below gives the classes that failed on the first placed trial of
the grade (run r22), and the same classes on release 1.6's final database in
run r32, in ``func`` at SS on the flow's timing.

=====================================  =======================  ====================
Class or path                          Placed trial, r22        Routed, r32
=====================================  =======================  ====================
Ingest (row input)                     14 failing, -106.3 ps    0 failing, +29.1 ps
Column buffer, bank queue entries      48 failing, -15.2 ps     0 failing, +39.2 ps
Walker registers                       3 failing, -46.5 ps      0 failing, +31.0 ps
Reset assertion to the stream ports    -6.8 ps after the tree   +56.9 ps
W1, W2                                 +51.6, +64.3 ps          +56.2, +41.5 ps
Setup, whole block                     -106.3 ps                +29.1 ps
=====================================  =======================  ====================

The flow's repair after the clock tree closed the ingest, queue and walker
classes on placement estimates (run r22). The reset path to ``col_tvalid``,
which the 1,000 ps bound and the 445 ps output budget leave 555 ps, missed on
those estimates and passed on extracted wires. In run r32 it is the worse of
the two reset paths, at +56.9 ps against +76.4 ps to ``row_tready``. On the
flow's timing and on sign-off's, the worst setup path of the release is an
ingest path from ``row_tvalid``, at +29.1 ps and +28.8 ps (run r32).

A hold buffer is setup-critical when its worst setup path lies within 25 ps of
the limit. After routing and before the ECO's repair, a stage removes every
hold buffer whose worst setup path lies within 40 ps of the limit and whose
hold paths keep 15 ps without its delay, routes its nets again and repeats
until none can go. The 15 ps between the two margins covers the slack that the
repair and the rerouted nets move. In run r32 the stage removed 6 hold
buffers and kept 4 that hold needs. The two closest of the 3,966 left lie
29.1 ps from the limit, on the ingest's path from ``row_tvalid`` to a skid
register. By sign-off's timing of the release no path lies within 25 ps of
its limit either.

The table below gives the clock figures of the release from the clock
report of run r32 on extracted wires. Every row bank is clocked after its
walker's registers.

===============================  ===========  ===========
Figure                           SS           FF
===============================  ===========  ===========
``core_clk`` insertion delay     336.1 ps     197.8 ps
Skew over all sinks              66.5 ps      36.6 ps
Skew over flops                  34.7 ps      21.2 ps
Row banks after their walkers    23.1 to      7.9 to
                                 37.6 ps      20.2 ps
===============================  ===========  ===========

Release 1.6 holds 3,966 hold buffers against 2,890 in release 1.5, 478 of
them on SRAM inputs against 423 (run r32). The SRAM clock step keeps its
twelve sizing rounds: forty rounds gave release 1.3 953 fewer hold buffers
but clocked row banks up to 29.3 ps before their walkers and raised the skew
to 88.2 ps (run r24).

Release 1.6's layout of run r32 passed sign-off in that run with every
applicable check passing (SIGNOFF PASS, 30 checks), at +28.8 ps of setup
and +13.1 ps of hold over every corner and mode, 115.71 mW against the
limit of 133.3 mW, a static drop of 1.50 % on VDD and 1.70 % on VSS, and
no SLVT cell, with 85.5 % RVT and 14.5 % LVT cells. With
``sram_clock_on`` at 1 the block draws 143.79 mW (run r34). Release run r35
rebuilt the same layout, and its sign-off run passed again with the same
figures.

12 Release 1.7: the compact derivative
======================================

Release 1.7 is a third implementation of the block, at 900 MHz in a smaller
outline, for a version of the accelerator whose four converters must take
less silicon. Its netlist is release 1.5's, as one synthesis of the RTL at
1,111 ps serves both. Floorplan, power grid, placement, clock tree and
routing are made again. Ports, registers, ``REVISION`` (0x5232_1500) and
cycle behaviour are those of release 1.5, and the constraints are release
1.2's, which release 1.5 keeps. Release 1.7 succeeds release 1.4 with the
same die, pins and abstract.

The table below gives what changes against release 1.5. Every other target
stays as it is.

==========================  ==================================================
Item                        Release 1.7
==========================  ==================================================
Die area                    at most 46,000 um2, against 56,142 um2
Starting utilization        about 64 %, the derivative's own target; releases
                            1.5 and 1.6 keep 52 % and 1.2's outline
Pins                        same edges and the same order along each edge as
                            release 1.2, at new positions
Power                       at most 120 mW at TT on the workload with
                            ``sram_clock_on`` at 0; with the bit at 1, stated
==========================  ==================================================

12.1 Outline
------------

The outline was derived for release 1.4 as in section 7, from the netlist of
release 1.2.1's RTL, with flops counted at the size of their scan twins and
each port with its buffer, and release 1.7 keeps it. The table below gives
the figures that the flow printed on release 1.4's netlist before its first
placement.

===============================  ===================
Item                             Value
===============================  ===================
Standard cells                   15,273.2 um2
Macros (19)                      12,045.9 um2
Taps (about 7,600)               221.8 um2
Core area at 64 %                43,032 um2
Core, about 1.5 to 1, on grid    171.072 x 257.040 um
Die, 2.16 um margin              175.392 x 261.360 um
Die area                         45,840.5 um2
===============================  ===================

The height is the multiple of 2.16 um next above a 1.5 to 1 core of that
area. The width is set by the strips of section 12.2: the four macro
columns, the walker strip at release 1.2's area and the other four strips,
none narrower than the 14.04 um that a row needs for its taps, come to
171.072 um. On this core the estimate above gives 62.6 %, and the floorplan
check measured 64.5 % at the first placement (run r27), within the check's
2 % of the target. On release 1.7's netlist the flow prints 15,265.3 um2 of
standard cells and an estimate of 62.6 %, and the finished database holds
65.6 % (run r32).

The data flow, the macro columns and their orientation are those of section
7. A column of four 256x64 banks with a 128x64 bank on top (the two value
columns) is 4 x 42.0 + 21.6 um plus the stack gaps, 197.3 um of the core's
257.0 um height. The row-bank columns are 175.9 um high, and the schema SRAM
stands at the north edge above the east value column.

12.2 Strips between the macro columns
-------------------------------------

Each strip takes the larger of two widths: the one that its cells need at the
density they had in release 1.2, and the one that the wires running along it
need on the vertical layers. The cell area and density of each strip are
measured on release 1.2's placed database. The wire demand is the number of
nets with a pin in the strip that cross its worst horizontal cut (of 16),
which counts the read crossbar from the row banks to the walkers, the
ingest's writes to the far bank column, the walkers' output to the column
builder, the builder's writes and the drain's reads. The strip offers 48.2
vertical tracks per um (M3, M5 and M7 less the router's 25 % reserve), and
each macro column beside it 228 tracks on M5 and M7 over its nearer half.

The table below gives the derivation. Widths are in um, areas in um2.

=========  =====  =======  =======  ======  ======  ======  ===========
Strip      1.2    Cells    Density  Demand  Cells   Wires   Release 1.7
           width  in 1.2   in 1.2   (nets)  width   width   width
=========  =====  =======  =======  ======  ======  ======  ===========
West       22.03  2,267    36.1 %   312     24.44   1.7     15.55
Walker     32.96  4,366    46.5 %   1,159   36.56   14.6    36.85
Builder    24.75  2,749    39.0 %   698     27.46   5.0     18.70
Value      24.75  2,828    40.1 %   668     27.46   4.4     18.70
East       18.27  1,691    32.5 %   565     20.27   7.0     14.38
=========  =====  =======  =======  ======  ======  ======  ===========

The wire widths are a fraction of the cell widths, so the cells decide every
strip. At release 1.2's densities the five strips would need 136.2 um, and
the core has 104.2 um beside its macro columns. The walker strip, which holds
W1 and W2, keeps release 1.2's area (36.85 um at the new height, 9,471 um2),
and the other four strips share what is left. Their densities rise to about
57 % (west), 57 % (builder), 59 % (value) and 46 % (east) of release 1.2's
cells, against the 60 % that release 1.2's placement density allowed
anywhere. The east strip keeps more room because the value banks' hold
buffers and the drain's column output stand at its pin edge. The spaces above
the macro columns (83.3 um over the row banks, 59.8 um over the value banks)
take the rest of the cells. The placement density target is 0.65, so that
the densest strips keep room for repair above their share.

The wire widths count the nets that have a cell pin in a strip, so they
leave out the port nets. The column output's 305 port nets run up the east
strip from the drain to their pins, and at the first routing the vertical
layers of the value and east strips were the busiest (run r27's congestion
map). Since no cell or SRAM has a pin above M4, the router's reserve for pin
access on M5 and M7 is 15 % instead of the platform's 25 %, and on M6, the
only horizontal layer over the SRAMs, 10 % (run r28).

The first placement (run r27) confirmed the widths. W1 and W2 came to
+110.1 and +100.4 ps on placement estimates, against +103.6 and +104.8 ps on
release 1.2's placement timed the same way, and no overflow was left before
detailed routing. The placer put 5,399 um2 in the walker strip (57.0 %),
more than release 1.2's, and less in the builder strip, whose wires from the
walkers then cross the east row-bank column over the SRAMs on M6 only.

12.3 Pins, grid and spares
--------------------------

Pins keep release 1.2's edges and order along each edge and are spread by the
same script over the shorter edges. The column output pins start at the
validity bank on top of the east value column, not above it, so that they
keep about release 1.2's pitch (75 um of edge for 305 pins). The power grid is release 1.2's script on
the new outline: M1 and M2 rails, straps on M5 to M7 over the logic, and the
M8 and M9 mesh at 14.4 um per net, under the 16.7 um macro width. The spare
clusters are release 1.2's 40, in five columns down the middle of the strips
and eight rows 32.1 um apart, with small clusters in the walker strip beside
the row banks. The value strip has SRAM pin edges on both sides at the
validity banks, so its clusters stand midway between the 6 um kept clear in
front of each; the east strip's stand 9.2 um from the pin edge of value
banks 4 to 7. The metal revision pairs stand above the west value
column near the AHB-Lite register logic.

12.4 Closure
------------

The derivative closed without an RTL change. The table below gives the flow's
figures of release 1.7's layout at SS in ``func``, from its first placement
to its final database in run r32. The placed and tree columns come from
``make compact-classes`` on a working build whose databases equal r32's.

============================  ==============  ==============  ==========  ==========
Figure                        Placed          Tree            Global      Routed
                                                              route       (final)
============================  ==============  ==============  ==========  ==========
Setup WNS                     -31.8 ps        +7.7 ps         +50.5 ps    +68.2 ps
Failing endpoints             68              0               0           0
W1                            +124.2 ps       +73.1 ps        +87.4 ps    +97.4 ps
W2                            +86.4 ps        +7.7 ps         +56.2 ps    +76.1 ps
Hold buffers                  0               2,018           2,950       3,196
Within 100 ps of setup limit  0               192             168         123
============================  ==============  ==============  ==========  ==========

Global routing left no edge over capacity and detailed routing no marker.
The hold stage found no hold buffer within 40 ps of the setup limit, and the
ECO's repair after routing added 246. The closest of the 3,196 left lies
71.2 ps from the limit, on the drain's paths from ``col_tready`` and
``core_rst_n`` to its ``col_tvalid`` register, so none sits on a
setup-critical segment.

The SRAM clock step of release 1.2 aims at 12 to 24 ps after the reference
registers at SS and at least 8 ps at FF on the tree's estimates. On release
1.4's layout the routed wires brought row bank 3 about 13 ps earlier against
its walker at both corners, more than release 1.2's layout had shown, and one
layout clocked it 1.0 ps before its walker at FF (run r28). The derivative
therefore aims at 16 to 28 ps at SS and at least 15 ps at FF. On the final
database of run r32 every row bank is clocked after its walker, by 20.0 to
43.8 ps at SS and by 10.6 to 28.0 ps at FF, bank 2 being the closest at FF.

The flow's own timing is pessimistic on setup against sign-off's. On release
1.4's final database (run r29) it read 2.3 to 11.5 ps worse than sign-off on
every path class but walk control, while the flow's timer on sign-off's
parasitics file came within 1 ps of sign-off, so the difference lies in the
wires: the router's extraction gives more wire delay than the open extractor
that sign-off uses on the same DEF (run r27 traced 8.9 of the AHB path's
9.8 ps to the parasitics). Every stage of the flow that decides on its own
timing therefore keeps some margin on setup. In run r31 the flow gave
release 1.7 +29.6 ps of setup at SS and sign-off +40.0 ps. On the final
database of run r32 the flow gives +68.2 ps and sign-off +66.7 ps (runs
r34 and r35). Release run r35 signed that layout off.

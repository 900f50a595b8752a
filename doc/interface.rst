.. ===========================================================================
.. interface.rst : r2c ports, registers and stream formats
.. ===========================================================================

=====================
r2c interface
=====================

The converter ``r2c`` takes binary rows on a 256-bit AXI4-Stream subordinate
port and returns each selected leaf column as a sequence of column blocks on a
256-bit AXI4-Stream manager port. A 32-bit AHB-Lite subordinate port holds the
control registers and the 64 schema descriptors. This document gives what is
seen at the ports, completely enough to verify the block from it. The
specification gives the internal structure.

Numbers are decimal unless written as ``0x``. A word is 64 bits and is stored
little-endian. Bit ``[a:b]`` of a word counts from bit 0, the least significant.

1 Ports
=======

1.1 Port list
-------------

The table below lists every port. Input ports are sampled and output ports are
driven on the rising edge of the named clock.

====================  =====  ======  ========  ==============================================
Port                  Dir    Width   Clock     Use
====================  =====  ======  ========  ==============================================
``core_clk``          in     1                 core clock, 900 MHz
``core_rst_n``        in     1       async     core reset, active low
``hclk``              in     1                 AHB-Lite clock, 450 MHz, asynchronous to core
``hresetn``           in     1       async     AHB-Lite reset, active low
``row_tvalid``        in     1       core      row beat valid
``row_tready``        out    1       core      row beat accepted
``row_tdata``         in     256     core      four row words, word k in ``[64k+63:64k]``
``row_tkeep``         in     32      core      byte enables, whole words only
``row_tlast``         in     1       core      last beat of a row
``row_tuser``         in     1       core      end of batch, read on the last beat
``col_tvalid``        out    1       core      column beat valid
``col_tready``        in     1       core      column beat accepted
``col_tdata``         out    256     core      four block words, word k in ``[64k+63:64k]``
``col_tkeep``         out    32      core      byte enables, whole words only
``col_tlast``         out    1       core      last beat of a block
``col_tid``           out    6       core      leaf column number
``col_tuser``         out    8       core      block kind, level and flags (section 4.2)
``ahb_hsel``          in     1       hclk      AHB-Lite select
``ahb_haddr``         in     12      hclk      byte address in the 4 KB window
``ahb_htrans``        in     2       hclk      transfer type
``ahb_hwrite``        in     1       hclk      write
``ahb_hsize``         in     3       hclk      transfer size, only 2 (32 bits) is legal
``ahb_hwdata``        in     32      hclk      write data
``ahb_hready``        in     1       hclk      bus ready
``ahb_hreadyout``     out    1       hclk      subordinate ready
``ahb_hrdata``        out    32      hclk      read data
``ahb_hresp``         out    1       hclk      0 OKAY, 1 ERROR
``scan_en``           in     1       both      scan shift enable
``test_mode``         in     1       both      test mode
``scan_in``           in     8       both      scan chain inputs
``scan_out``          out    8       both      scan chain outputs
====================  =====  ======  ========  ==============================================

In functional use ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is
ignored.

1.2 Values during reset
-----------------------

The table below gives the outputs while each reset is asserted. ``row_tready``
and ``col_tvalid`` are forced low by the asserted ``core_rst_n`` itself, without
waiting for a clock edge, so neither stream completes a transfer at the edge on
which the reset is first seen.

=================  ===============================================  ============================
Output             ``core_rst_n`` low                               ``hresetn`` low
=================  ===============================================  ============================
``row_tready``     0                                                unchanged behaviour
``col_tvalid``     0                                                unchanged behaviour
``col_*`` others   any value, no beat is valid                      unchanged behaviour
``ahb_hreadyout``  1 between accesses                               1 from the third hclk edge
``ahb_hresp``      ERROR response (5.3)                             0
``ahb_hrdata``     0, except the data phase of a read that ends     0
                   OKAY in the window of section 5.3
``scan_out``       0 (functional mode)                              0 (functional mode)
=================  ===============================================  ============================

2 Row input
===========

2.1 Beats and rows
------------------

One row is one packet. ``row_tlast`` marks its last beat, and every row starts
on a beat boundary. Word k of a beat is present when ``row_tkeep[8k]`` is 1.
Every beat but the last carries four words, and the last beat carries words 0 to
n-1 only (n from 1 to 4). ``row_tuser`` is read on the last beat only. When 1,
it closes the current row group after this row (end of batch).

The block accepts a beat while ``row_tvalid`` and ``row_tready`` are both 1.
``row_tready`` is 0 while ``CONTROL.enable`` is 0 and no row is under way,
while the core reset is asserted, and while the ingest has no room. The rate
is at most one row per four cycles for 128-byte rows (section 7).

2.2 Row format
--------------

A row is a sequence of L words. The row is itself a struct whose fields are
its top-level slots. The table below gives its layout, with N the number of
top-level fields and B = ceil(N / 64) the number of bitmap words.

==============  =====================  =================================================
Word            Name                   Content
==============  =====================  =================================================
0               header                 ``[15:0]`` L, the row length in words including
                                       the header. ``[47:32]`` N. Other bits are 0.
1 to B          null bitmap            bit i of the bitmap (word 1 + i / 64, bit i mod 64)
                                       is 1 when field i is null
1+B to B+N      slots                  slot i of field i, 8 bytes each
B+N+1 to L-1    variable region        arrays and structs reached through slots
==============  =====================  =================================================

The slot of a leaf holds its value in the low bytes (1, 2, 4 or 8 bytes, as
the leaf's descriptor gives). The slot of an array or a struct holds
``[31:0]`` the byte offset of the object from the start of the row and
``[63:32]`` its length in bytes.

An array or struct object has the same layout as the row without its header:
word 0 holds its count N in ``[31:0]`` (elements of an array, fields of a
struct; other bits 0), followed by B = ceil(N / 64) bitmap words (bit 1 is
null) and N slots. The row and every object may hold more slots than the
schema selects. Fields that the schema does not name are not read. Several
slots may reach the same object, and each is walked on its own.

2.3 Discarded and malformed rows
--------------------------------

A row is discarded when its header length L is 0 or over 256, or when
``row_tlast`` does not come with word L-1 (early or late). A discarded row is
taken from the port up to ``row_tlast`` as usual, counts in ``ROWS``,
``DISCARDS`` and ``ERRORS``, and appears in every column as a row whose
top-level fields are all null, with the error flag set on the blocks that hold
its level-0 entries. It counts towards the group size like any other row.

The walk checks every object before it is used. A check that fails makes that
node null, sets the error flag on the blocks that hold the node's own entries,
and counts one in ``ERRORS`` in every pass that meets it. The checks are:

- the row: ``1 + B + N <= L``, else the whole row is null as for a discarded
  row (counted in ``ERRORS`` but not in ``DISCARDS``);
- an object reached through a slot with offset O and length S (bytes): O and S
  are multiples of 8, O >= 8, O + S <= 8L, S >= 8, and, with the count word read
  at O, ``8 (1 + B + N) <= S``.

A field index at or beyond the count N of its struct makes the field null with
no error. A null or failed node has no elements, and the struct fields beneath
it are null.

3 Schema descriptors
====================

3.1 Descriptor format
---------------------

Each descriptor selects one leaf column. Descriptor c (c = 0 to 63) is the
leaf column number c on the column output. The table below gives its 28 bits.

=========  ============  ===================================================
Bits       Field         Meaning
=========  ============  ===================================================
[5:0]      code 0        step at level 0
[11:6]     code 1        step at level 1
[17:12]    code 2        step at level 2
[23:18]    code 3        step at level 3
[25:24]    depth         number of steps D minus 1 (D = 1 to 4)
[27:26]    width         leaf value size: 0 = 8, 1 = 4, 2 = 2, 3 = 1 bytes
=========  ============  ===================================================

A step is a field index (0 to 62) or the array step 63, which takes every
element of the object. Codes at levels D and above are ignored. The first
``COLUMNS`` descriptors are used.

3.2 Nodes and levels
--------------------

The path of steps 0 to D-1 defines a node at each level k = 0 to D-1: the
result of steps 0 to k, starting from the row. The node at level D-1 is the
leaf. A node at level k < D-1 is a list when step k+1 is the array step, and a
struct otherwise.

A node has one instance for every instance of its parent when its step is a
field index (null where the parent is null), and one instance for every element
of every non-null parent instance when its step is the array step. Level 0 has
exactly one instance per row when step 0 is a field index.

3.3 Passes
----------

Consecutive descriptors form one pass when they have the same depth and the
same steps 0 to D-2, their step D-1 is a field index, and the pass has fewer than
eight descriptors. A leaf whose last step is the array step is a pass of its
own. Software stores the descriptors in depth-first order so that sibling leaves
are consecutive. Every pass is walked over all rows of a group in row order,
and passes follow each other in descriptor order.

4 Column output
===============

4.1 Streams
-----------

Each pass sends the streams below for every row group. The first column of a
pass is its lowest descriptor number.

============  ========  ==========  ===================================================
Stream        Kind      Level       Entries
============  ========  ==========  ===================================================
values        0         D-1         one leaf value per leaf instance, for each leaf
                                    column of the pass (0 where null)
validity      2         D-1         one bit per leaf instance, for each leaf column
validity      2         0 to D-2    one bit per node instance, sent once per pass under
                                    the pass's first column
offsets       1         0 to D-2    for each list node, one 32-bit entry per instance,
                                    sent once per pass under the pass's first column
============  ========  ==========  ===================================================

A validity bit is 1 when the instance is present and 0 when it is null. An
offsets entry is the number of elements of all instances of that list in the
group up to and including this one, so the first instance's element count is
its own entry and an empty or null list repeats the previous entry. Values of
w bytes are packed little-endian with value i at byte i·w of the stream, 32-bit
offsets entries two to a word with the first in ``[31:0]``, and validity bits
64 to a word with bit i of the stream at bit i mod 64 of word i / 64. Unused
bytes and bits of a stream's last word are 0.

4.2 Blocks
----------

A stream is cut into blocks of 16 words (128 bytes, 32 offsets entries or
1,024 validity bits), and each block is one packet. A block of n words is sent
as ceil(n / 4) beats, word k in beat k / 4 at position k mod 4. ``col_tkeep``
is all ones except on the last beat, where it marks the words present.
``col_tid`` holds the column number, and ``col_tuser`` is described below.

==========  ==========  ==================================================
Bits        Field       Meaning
==========  ==========  ==================================================
[1:0]       kind        0 values, 1 offsets, 2 validity
[3:2]       level       nesting level of the stream
[4]         last        last block of the stream in this row group
[5]         error       an entry of this block comes from a failed check
[7:6]                   0
==========  ==========  ==================================================

``col_tid`` and ``col_tuser`` are constant over the beats of a block. Every
stream of every pass ends each row group with exactly one block that has last
set. A stream with no entries in a group is sent as one beat with
``col_tkeep`` 0, ``col_tlast`` 1 and last set. A stream whose entries fill a
whole number of blocks ends with a full block that has last set.

4.3 Order
---------

The blocks of one stream leave in stream order. All blocks of a pass leave
before any block of the next pass, and all blocks of a group before any block of
the next group. The order among the streams of one pass is free.

``col_tvalid`` stays 1 and the beat stays unchanged until ``col_tready`` is 1.
Back-pressure of any length stalls the block without loss, and the row input
then stops when the buffers are full.

5 AHB-Lite port
===============

5.1 Transfers
-------------

The port is an AHB-Lite subordinate with a 4 KB window. Only 32-bit transfers
(``ahb_hsize`` = 2) to the addresses of section 5.2 are legal. NONSEQ and SEQ
transfers with ``ahb_hsel`` and ``ahb_hready`` at 1 start an access, and IDLE
and BUSY transfers get a zero-wait OKAY. Every register and descriptor lives in
the core clock domain, so every access crosses to it and back through a
four-phase handshake, and ``ahb_hreadyout`` is 0 until the answer returns.
At the rated clocks a register read has at most 6 wait states and a
descriptor read at most 8, because the schema store serves walk control's
reads first. A write has one more (7 and 9), since its handshake starts one
hclk cycle after its data is taken from ``ahb_hwdata``. An access whose
address phase comes within two hclk cycles of the end of the one before waits
while the previous handshake returns to zero, up to 8 wait states for a
register and 10 for a descriptor, read or write. An error ends with the
two-cycle ERROR response of AHB-Lite.

5.2 Register map
----------------

The table below lists the registers. Reset values are those after
``core_rst_n``. The descriptors are not reset and keep their content through
either reset.

==========  ==============  ====  ===========  ===================================================
Address     Name            Type  Reset        Content
==========  ==============  ====  ===========  ===================================================
0x000       ``CONTROL``     RW    0            ``[0]`` enable: rows are accepted only while 1,
                                               ``[1]`` sram_clock_on: every SRAM is clocked in
                                               every cycle while 1
0x004       ``GROUP``       RW    64           ``[6:0]`` rows per group G, 1 to 64
0x008       ``COLUMNS``     RW    0            ``[6:0]`` leaf columns C, 0 to 64
0x00C       ``STATUS``      RO    1            ``[0]`` idle
0x010       ``ROWS``        RO    0            rows accepted, wraps at 2^32
0x014       ``DISCARDS``    RO    0            rows discarded
0x018       ``ERRORS``      RO    0            discarded rows and failed checks
0x01C       ``BLOCKS``      RO    0            blocks sent
0x020       ``READS``       RO    0            walker reads of the row buffer
0x024       ``REVISION``    RO    0x5232_1500  ``[31:16]`` block identity 0x5232, ``[15:12]``
                                               full-layer revision major 1, ``[11:8]`` minor 5,
                                               ``[7:0]`` metal revision
0x100+4c    ``DESC[c]``     RW    none         ``[27:0]`` descriptor c, c = 0 to 63
==========  ==============  ====  ===========  ===================================================

Unused bits read as 0 and are ignored on writes. The counters wrap at 2^32.

A counter counts an event a few cycles after it. ``ROWS`` and ``DISCARDS``
count a row when the ingest takes its last beat, which can be later than the
port handshake while the ingest has no room. Once a read of ``STATUS`` has
returned idle 1, every counter holds every event before it.

``CONTROL.sram_clock_on`` holds the clock gates of all 19 SRAMs open, so that
every SRAM is clocked in every cycle, as in release 1.0. It takes effect at
once, like ``enable``, and can be written while rows flow. Conversion, the
column output and the rate do not change with it, only the power (*r2c
integration*, section 6). While ``test_mode`` is 1 it reads 0 and has no
effect, and the SRAM clock gates follow ``scan_en`` and their own enables.

``REVISION`` is constant in a given layout and is not changed by either reset.
Its identity and full-layer revision come from the RTL. The metal revision is
0 at each full-layer revision and is raised by each later change made in the
metal layers only, which rewires the constants of its bits. Releases 1.5, 1.6
and 1.7 are full-layer revision 1.5, metal revision 0.

The core is idle when no row is in the ingest, no row group is open, all eight
row-buffer banks are empty, the walkers and the column builder have nothing
to do and the drain has sent every block. ``STATUS.idle`` is that state. When
no row is accepted after the last beat of the last block, ``STATUS.idle`` is 1
from the second ``core_clk`` cycle after the cycle in which that beat is
accepted.

5.3 Outcomes
------------

The table below gives the outcome of every access. A write that ends in ERROR
changes nothing, except a write cut by a core reset, as described below the
table.

==========================================================  =========================================================
Access                                                      Outcome
==========================================================  =========================================================
read of a register or descriptor                            OKAY with its value
write to ``CONTROL``                                        OKAY, takes effect at once
write to ``GROUP``, ``COLUMNS`` or a descriptor while idle  OKAY
the same write while not idle                               ERROR, nothing changes
write of G = 0 or G > 64, or C > 64                         ERROR, nothing changes
write to a read-only register                               ERROR
any access to an unused address                             ERROR
``ahb_hsize`` other than 2                                  ERROR
any access while ``core_rst_n`` is asserted                 ERROR
an access under way when ``core_rst_n`` falls               ERROR, and a descriptor write may have taken effect whole,
                                                            except in the window below, where it ends OKAY
an access under way when ``hresetn`` falls                  abandoned, a write takes effect whole or not at all
==========================================================  =========================================================

The hclk side learns of a core reset, and of the core's answer, each through
its own two-stage synchronizer, so an answer that is already in its
synchronizer when ``core_rst_n`` falls can reach the bus first. Let edge N be
the hclk edge after which ``ahb_hreadyout`` would be 1 for the access if no
reset came. An access ends OKAY when ``core_rst_n`` falls after hclk edge
N - 2, and ERROR when it falls before edge N - 2. A fall within the setup time
of edge N - 2 can give either outcome. In the window, a read returns the value
read before the reset, and a register write has taken effect before the reset
returns the register to its reset value. A register write that ends ERROR
because of the reset may also have taken effect just before it, which the
reset then undoes. A ``CONTROL`` write can so raise ``row_tready`` for the
cycles before ``core_rst_n`` falls, and a row beat offered in those cycles is
taken and then lost with the row in flight. Every transfer after the window's
OKAY is answered as any access during the reset, with the two-cycle ERROR, and
no ERROR cycle ever appears in the data phase of a transfer that follows an
OKAY.

A manager in reset drives IDLE but may change ``ahb_hwdata`` as soon as
``hresetn`` falls. The block takes a write's data at the first edge of its
data phase and starts the handshake at a later edge, and the asserted reset
reaches every hclk register within one hclk cycle, so data taken after the
fall never reaches the core. The write then takes effect with the data of
the transfer or not at all.

The group size and the column count are latched at the start of each group, so
``CONTROL`` is the only register that acts on a group already open. Clearing
enable stops the row input after the current row, and the rows already taken
are converted as usual.

A descriptor or ``COLUMNS`` write that is accepted discards the walk control's
descriptors fetched ahead, so the next group is walked with the new schema
from its first pass. The decision of a ``GROUP``, ``COLUMNS`` or descriptor
write and its effect are one step against the row input: the first beat of a
row that arrives while an accepted write is still acting waits until it has
acted, so an OKAY means that the write came before the row.

6 Resets
========

Both resets are asserted asynchronously and released through two-stage
synchronizers. Each must be held low for at least 8 hclk cycles and 16 core_clk
cycles, with both clocks running, so that the other domain sees it.

- ``core_rst_n`` alone abandons the row and the column block in flight. The
  registers return to their reset values (``CONTROL.sram_clock_on`` to 0, so
  the SRAM clock gates follow their own enables again), every queued block is
  lost, and both streams restart at a packet boundary: the DMA must send the
  next row from its first beat and the filter must take the next block from
  its first beat. Every
  AHB-Lite access during the reset ends with ERROR. The first beat offered in
  the first cycle after release can be accepted once the register ``CONTROL``
  is set again.
- ``hresetn`` alone resets the AHB-Lite state machine only. The core keeps its
  configuration, ``CONTROL`` included, and conversion goes on. An access under way ends as section
  5.3 says. An access in the first hclk cycle after release is served
  normally.
- Both together leave the block as after power-up, with the descriptors kept.

``hclk`` may stop while no AHB-Lite access is under way. Conversion does not
depend on it.

In ``test_mode`` the synchronized resets are taken from the ports directly.

6.1 First transfers after a release
-----------------------------------

Edges are counted from the release, the rising edge of the reset input. Edge 1
is the first rising edge of the port's own clock after it (``core_clk`` for the
row and column ports, ``hclk`` for AHB-Lite), so a transfer offered in the
first cycle after the release is sampled, or is in its address phase, at
edge 1. The synchronized core reset ends at ``core_clk`` edge 2, and the core
acts from edge 3. The ``hclk`` side sees the core out of reset from hclk edge
R, the second hclk edge after ``core_clk`` edge 2. At the nominal clocks R is
hclk edge 2 when hclk edge 1 comes after ``core_clk`` edge 2, and hclk edge 3
otherwise.

The table below gives the first transfer of each port. Both resets count as
released together when their inputs rise at the same time.

====================  ============================================  ==============================  ============================================
Release               Row input                                     Column output                   AHB-Lite
====================  ============================================  ==============================  ============================================
``core_rst_n`` alone  ``row_tready`` is 0 until ``CONTROL.enable``  ``col_tvalid`` is 0 until a     ERROR for an address phase before edge R,
                      is set again. A waiting beat is taken at the  block of rows taken after the   OKAY from edge R on
                      fifth ``core_clk`` edge after the hclk edge   release is queued
                      that starts the handshake of that
                      ``CONTROL`` write.
``hresetn`` alone     Unchanged: a beat offered in the first cycle  Unchanged                       An address phase at edge 1 is taken and the
                      is taken at edge 1 when the ingest has room                                   access served normally (OKAY when legal)
                      and enable is set.
Both together         As for ``core_rst_n`` alone                   As for ``core_rst_n`` alone     An address phase at edge 1 or 2 is answered
                                                                                                    as one at edge 2 under ``core_rst_n`` alone,
                                                                                                    so OKAY only when R is edge 2. From edge 3
                                                                                                    on, OKAY.
====================  ============================================  ==============================  ============================================

The handshake of a read starts at the first hclk edge after its address
phase, and that of a write at the second, when the previous access has
returned its handshake to zero, a few hclk cycles after its answer. The counts across the two clocks take
the first stage of each synchronizer as sampling a new value at the first edge
after it changes. In silicon a change close to an edge can be taken one edge
later, so R and the first row beat can each come one edge of the receiving
clock later. Verification takes a change less than 25 ps before or after an
edge of the receiving clock as taken at that edge or at the next one, which
covers the setup and hold times of the kit's flip-flops at the SS corner. It
then accepts either count, and either answer of an access whose outcome
depends on it, provided that the answer agrees with the access's effect
(section 5.3).

7 Throughput
============

On the reference workload the block accepts one 128-byte row per four core_clk
cycles without a stall, with ``col_tready`` held at 1. The reference workload
is a stream of rows of 16 words, each with a header (L = 16, N = 14), one
bitmap word with no null field and 14 slots of 8-byte values, in groups of 64
rows, with a schema of six descriptors that select fields 0 to 5 (depth 1,
width 8 bytes, one pass). Each row then takes eight walker reads (the header,
the bitmap and six slots), so ``READS`` advances by eight per row.

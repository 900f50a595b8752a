=================================================
r01: value and offset banks face the builder side
=================================================

The first floorplan placed the eight value and offset banks like the row
buffer, in two columns facing a shared channel. The floorplan check then
failed on banks 0 to 3 and validity bank 0: their pin edge faced east, but
the cells on their pins lay about 39 um to the west, in the column
builder's strip::

  check_floorplan: FAIL macro u_colbuf.g_value\[0\].u_sram.u_macro: pin edge east, but its logic lies at (-39.2, +80.7) um
  check_floorplan: FAIL macro u_colbuf.g_value\[3\].u_sram.u_macro: pin edge east, but its logic lies at (-39.4, -34.6) um

The builder writes every bank (64 data, 8 address and 2 control pins)
while the drain reads 64 pins, so the write side decides where the logic
goes. A second try put the columns back to back (banks 0 to 3 west, banks
4 to 7 east); then banks 4 to 7 failed the same way, with their logic 66 um
to the west.

Both value columns now face west: banks 0 to 3 face the builder's strip
and banks 4 to 7 a channel between the columns. The drain's output
registers sit in the east strip. This ran on the provisional top; the real
RTL passes the same check (r04, r06).

==========================  ==================  ==================
Arrangement                 Faults (pin edge)   Check
==========================  ==================  ==================
facing a shared channel     5                   FAIL
back to back                5                   FAIL
both facing west            0                   PASS
==========================  ==================  ==================

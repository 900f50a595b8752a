========================================
r05: SRAM clocks on the real RTL's tree
========================================

On the real RTL (86,685 cells in this version) the trial tree met its
limits, but the SRAMs came after the flops they should lead by 20 to
40 ps. Each SRAM had a BUFx4 of its own at its clock pin, fed from the net
one level above the nearest ungated leaf; the wire from that net to the
SRAM and the 25 fF clock pin made it late.

Two changes followed, each run through CTS and the clock report:

==========================================  =============  =============  =========  ======
SRAM clock buffer                           Flops (SS)     SRAMs (SS)     Skew all   WNS
==========================================  =============  =============  =========  ======
BUFx4 at the SRAM, one level up             260.1 - 287.3  288.9 - 311.0  50.9       -32.7
BUFx8 beside the leaf buffer, one level up  271.3 - 292.1  283.3 - 307.0  35.7       -11.6
BUFx8 beside the leaf buffer, two levels    272.2 - 301.7  241.4 - 285.7  60.3       -11.6
==========================================  =============  =============  =========  ======

The RTL changed between the first and second rows (93,457 cells from the
second on), so their WNS differ for that reason too. The last row is the
one kept: the SRAMs lead the flops by about 25 ps on average, and the skew
over all sinks (60.3 ps) stays under 80 ps.

Not checked: the SRAM lead is not set per SRAM; the two that lie farthest
from an ungated leaf (value bank 0 at 41 um, row bank 5 at 37 um) get the
least lead.

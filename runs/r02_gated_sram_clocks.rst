===========================================
r02: SRAM clock pins loaded a gated branch
===========================================

The first trial clock tree on the provisional top measured 104 ps of skew
over the core_clk flops at SS, against 80 ps allowed over all sinks::

  SS core_clk: insertion 313.9 ps (limit 350), skew 131.0 ps over all sinks (limit 80), 104.0 ps over flops

The tree builder itself reported 9 ps. The latest flops sat behind a clock
gate whose branch drove 131 fF with a 120 ps slew: after the tree was
built, the SRAM clock pins (25 fF each) had been hung on the net above the
nearest leaf, and for five SRAMs that leaf was behind the gate. Besides the
skew, that clocked those SRAMs by a gated clock.

Bounding the builder with ``-max_skew 30`` (``tools/tools.mk``) changed
nothing here, since its own skew was already 9 ps; the bound stays as a
guard, because the tree builder spends skew on timing when unbounded. The
commit that added it gave the gated branch as the cause wrongly.

The cure was in the SRAM hook-up: only ungated leaves are used. Hanging
the SRAMs straight on ungated nets up to 170 um away made it worse; a
buffer of its own for each SRAM cured it.

=================================================  ==========  ==========  ===========
SRAM clock hook-up                                 Insertion   Skew, all   Skew, flops
=================================================  ==========  ==========  ===========
net above the nearest leaf, gated or not           313.9       131.0       104.0
same, with ``-max_skew 30``                        313.9       131.0       104.0
net above the nearest ungated leaf, 2 per net      411.8       208.2       134.0
own BUFx4 at the SRAM, fed from that net           262.4       53.5        22.4
=================================================  ==========  ==========  ===========

Not checked: the tree is not routed, and the delays rest on M5 wire
estimates.

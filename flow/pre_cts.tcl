#==============================================================================
# pre_cts.tcl : SRAM clock pins off the tree until it is built
#==============================================================================
# The tree builder would put the 19 SRAMs on a macro tree of their own and
# clock them far from their flops; they are hung on the register tree after
# it is built instead (post_cts.tcl).

# Each SRAM's clock passes its own clock gate, so the gate's clock pin is
# the one taken off, and the gate stays wired to its SRAM.
set ::r2c_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_pin [$inst findITerm clk]
  set macro_net [$macro_pin getNet]
  if {$macro_net eq "NULL"} continue
  set gate ""
  foreach iterm [$macro_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "pre_cts: [$inst getName] has no clock gate of its own"
  }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  lappend ::r2c_macro_clocks [list $clock_pin [$net getName] $macro_pin]
  $clock_pin disconnect
}
puts "pre_cts: [llength $::r2c_macro_clocks] SRAM clock gates taken off the tree"

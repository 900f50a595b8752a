#==============================================================================
# pre_cts.tcl : SRAM clock pins off the tree until it is built
#==============================================================================
# The tree builder would put the 19 SRAMs on a macro tree of their own and
# clock them far from their flops; they are hung on the register tree after
# it is built instead (post_cts.tcl).

set ::r2c_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  lappend ::r2c_macro_clocks [list $clock_pin [$net getName]]
  $clock_pin disconnect
}
puts "pre_cts: [llength $::r2c_macro_clocks] SRAM clock pins taken off the tree"

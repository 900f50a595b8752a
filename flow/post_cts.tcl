#==============================================================================
# post_cts.tcl : SRAM clocks on the register tree, then timing repair
#==============================================================================
source $::env(R2C_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# SRAM clock pins
#------------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own, fed from the net two levels
# above the nearest leaf of ungated core_clk flops and standing beside that
# leaf's buffer, so that it drives the wire to the SRAM (25 fF of clock pin)
# and the tree's own nets keep their load. One level up was not enough: the
# SRAMs came 10 to 15 ps after the flops. Two levels up clocks them ahead of
# those flops, which eases hold at their inputs for some of the read path.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[r2c_clock_root $clock_pin] ne "core_clk" || [r2c_gated $clock_pin]} continue
  set driver [r2c_driver [$clock_pin getNet]]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  lassign [$buffer getLocation] x y
  dict set leaves [$buffer getName] [list $buffer $x $y]
}

set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach entry $::r2c_macro_clocks {
  lassign $entry clock_pin net_name
  if {![dict size $leaves]} {
    $clock_pin connect [$block findNet $net_name]
    continue
  }
  set box [$clock_pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign $leaf buffer x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set upstream [[$best findITerm A] getNet]
  set driver [r2c_driver $upstream]
  if {$driver ne "NULL" && ![string match *dbBTerm* $driver] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set upstream [[[$driver getInst] findITerm A] getNet]
  }
  set sram_buffer [odb::dbInst_create $block $clock_buffer "sram_clkbuf_$index"]
  set sram_net [odb::dbNet_create $block "sram_clknet_$index"]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm A] connect $upstream
  [$sram_buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  lassign [$best getLocation] bx by
  $sram_buffer setLocation $bx $by
  $sram_buffer setPlacementStatus PLACED
  incr index
  puts [format "post_cts: %s clocked from %s, %.1f um from its leaf buffer" [[$clock_pin getInst] getName] [$upstream getName] [expr {$best_distance / 1000.0}]]
}
global_connect

#------------------------------------------------------------------------------
# Constraints against the built tree, then repair
#------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(R2C_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

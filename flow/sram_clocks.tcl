#==============================================================================
# sram_clocks.tcl : SRAM clock pins on the register tree, timed to the walkers
#==============================================================================
# Each SRAM's clock gate gets a clock buffer of its own beside the nearest
# leaf buffer of ungated core_clk flops, fed from that leaf buffer's input
# net. Arrivals are taken at the SRAM's clock pin, after its gate. The buffer
# is then sized until the SRAM's clock arrives at SS between 12 and 24 ps
# after the mean of its reference registers: for a row-buffer bank those of
# its lane's walker (lane w holds banks w and w+4), else the leaf's own
# flops. An earlier row-bank clock would take its lead from W2 and give it
# to W1. The window stands 12 ps above zero because on the routed wires the
# banks came 3 to 11 ps earlier against their walkers than on these
# estimates. At the fast corner the banks came earlier against their
# walkers than at SS, so they must also come 8 ps after them there (early
# arrivals). Another layout may set its own window in R2C_SRAM_WINDOW (SS
# low, SS high, FF low). Where the largest buffer is still late, the buffer moves one
# level up the tree and starts again from the smallest. Where the smallest
# is still early, a second smallest buffer goes in series before the gate.

source $::env(R2C_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set sram_window_low  12.0
set sram_window_high 24.0
set sram_fast_low    8.0
if {[info exists ::env(R2C_SRAM_WINDOW)]} {
  lassign $::env(R2C_SRAM_WINDOW) sram_window_low sram_window_high sram_fast_low
}
set sram_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}

proc r2c_plain {name} {
  return [string map {\\ ""} $name]
}

#------------------------------------------------------------------------------
# Leaves of ungated core_clk flops
#------------------------------------------------------------------------------
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[r2c_clock_root $clock_pin] ne "core_clk" || [r2c_gated $clock_pin]} continue
  set driver [r2c_driver [$clock_pin getNet]]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set name [$buffer getName]
  if {![dict exists $leaves $name]} {
    lassign [$buffer getLocation] x y
    dict set leaves $name [dict create buffer $buffer x $x y $y flops {}]
  }
  dict with leaves $name {
    lappend flops [r2c_plain [$inst getName]]
  }
}
if {![dict size $leaves]} {
  error "sram_clocks: no ungated leaf buffer of core_clk"
}

#------------------------------------------------------------------------------
# Hook-up
#------------------------------------------------------------------------------
set srams {}
set index 0
foreach entry $::r2c_macro_clocks {
  lassign $entry clock_pin net_name macro_pin
  set macro_name [r2c_plain [[$macro_pin getInst] getName]]
  set lane ""
  if {[regexp {u_rowbuf\..*g_bank\[(\d+)\]} $macro_name -> bank]} {
    set lane [expr {$bank % 4}]
  }

  set box [$clock_pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    set distance [expr {abs([dict get $leaf x] - $px) + abs([dict get $leaf y] - $py)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf [dict get $leaves $best]
  set leaf_buffer [dict get $leaf buffer]
  set upstream [[$leaf_buffer findITerm A] getNet]

  set sram_buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] "sram_clkbuf_$index"]
  set sram_net [odb::dbNet_create $block "sram_clknet_$index"]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm A] connect $upstream
  [$sram_buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  $sram_buffer setLocation [dict get $leaf x] [dict get $leaf y]
  $sram_buffer setPlacementStatus PLACED

  set reference [expr {$lane ne "" ? "walker $lane" : "leaf $best"}]
  lappend srams [dict create macro $macro_name buffer $sram_buffer size 5 reference $reference \
    flops [dict get $leaf flops] distance [expr {$best_distance / 1000.0}] pin $clock_pin lowered 0]
  incr index
}
global_connect

#------------------------------------------------------------------------------
# Sizing against the reference registers
#------------------------------------------------------------------------------
# Late arrivals come from the slow corner and early ones from the fast
# corner, with the tree's wires estimated on M5.
proc r2c_clock_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock == true"] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $late eq "INF" || $early eq "" || $early eq "INF"} continue
    dict set arrivals [r2c_plain [get_full_name $pin]] [list $late $early]
  }
  return $arrivals
}

proc r2c_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Offsets of an SRAM against its reference registers, late and early.
proc r2c_offsets {arrivals macro flops} {
  set offsets {}
  foreach index {0 1} {
    set mean [r2c_mean [lmap flop $flops { lindex [dict get $arrivals "$flop/CLK"] $index }]]
    lappend offsets [expr {[lindex [dict get $arrivals "$macro/clk"] $index] - $mean}]
  }
  return $offsets
}

set_propagated_clock [all_clocks]
set rounds 12
for {set round 0} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [r2c_clock_arrivals]
  set walker_flops {}
  foreach name [dict keys $arrivals] {
    if {[regexp {^(g_walker\[(\d)\]\.u_walker\..*)/CLK$} $name -> flop lane]} {
      dict lappend walker_flops $lane $flop
    }
  }

  set changed 0
  set lines {}
  for {set index 0} {$index < [llength $srams]} {incr index} {
    set sram [lindex $srams $index]
    set macro [dict get $sram macro]
    set reference [dict get $sram reference]
    if {[regexp {^walker (\d)} $reference -> lane]} {
      set flops [dict get $walker_flops $lane]
    } else {
      set flops [dict get $sram flops]
    }
    lassign [r2c_offsets $arrivals $macro $flops] late early
    set size [dict get $sram size]
    lappend lines [format "sram_clocks: %-40s %-8s %6.1f ps (fast %5.1f ps) after %s (%.1f um from its leaf, fed by %s)" \
      $macro [lindex $sram_sizes $size] $late $early $reference [dict get $sram distance] \
      [[[[dict get $sram buffer] findITerm A] getNet] getName]]
    if {$round == $rounds} continue
    set buffer [dict get $sram buffer]
    if {($late < $sram_window_low || $early < $sram_fast_low) && $size > 0} {
      incr size -1
    } elseif {($late < $sram_window_low || $early < $sram_fast_low) && ![dict get $sram lowered]} {
      # still early with the smallest buffer: a second one in series
      set gate_pin [dict get $sram pin]
      set feed [$gate_pin getNet]
      set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "sram_clkdelay_$index"]
      set delay_net [odb::dbNet_create $block "sram_clkdelaynet_$index"]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $feed
      $gate_pin disconnect
      $gate_pin connect $delay_net
      [$delay findITerm Y] connect $delay_net
      $delay setLocation {*}[[$gate_pin getInst] getLocation]
      $delay setPlacementStatus PLACED
      global_connect
      set sram [dict replace $sram lowered 1]
    } elseif {$late > $sram_window_high && $early > $sram_fast_low && $size < [llength $sram_sizes] - 1} {
      incr size
    } elseif {$late > $sram_window_high && $early > $sram_fast_low} {
      # one level up: the input net of the buffer that drives the feed
      set feed [[$buffer findITerm A] getNet]
      set driver [r2c_driver $feed]
      if {$driver eq "NULL" || [string match *dbBTerm* $driver] || [r2c_pass_input [$driver getInst]] ne "A"} continue
      set upper [[[$driver getInst] findITerm A] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $upper
      set size 0
    } else {
      continue
    }
    replace_cell [$buffer getName] [lindex $sram_sizes $size]_ASAP7_75t_L
    lset srams $index [dict replace $sram size $size]
    incr changed
  }
  if {!$changed} break
}
puts [join $lines \n]

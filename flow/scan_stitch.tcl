#==============================================================================
# scan_stitch.tcl : eight chains by location
#==============================================================================
# Chains 0 to 6 take the core_clk scan flops, chain 7 the hclk ones. The
# core_clk flops are cut into seven vertical bands of equal count, and each
# part of a band between SRAM columns is walked up its west half and down
# its east half, so that a chain starts and ends near its scan pins on the
# south edge. SDFH has QN only, so
# every chain inverts at each stage.

source $::env(R2C_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set core_chains 7

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [r2c_clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}
foreach clock [dict keys $flops] {
  if {$clock ni {core_clk hclk}} {
    error "scan_stitch: scan flops on an unknown clock '$clock'"
  }
}

# A U-shaped order over one group: up the west half, down the east half.
proc r2c_u_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  return [concat $west $east]
}

# A band is first split where its flops leave a gap of over 5 um in x (an
# SRAM column), and each part gets its own U. One U over the whole band put
# neighbours on both sides of a column next in the chain, and those links
# overflowed M6, the only horizontal layer over the SRAMs.
proc r2c_band_order {entries gap} {
  set entries [lsort -integer -index 1 $entries]
  set parts {}
  set part {}
  set last_x ""
  foreach entry $entries {
    set x [lindex $entry 1]
    if {$last_x ne "" && $x - $last_x > $gap} {
      lappend parts $part
      set part {}
    }
    lappend part $entry
    set last_x $x
  }
  lappend parts $part
  set order {}
  foreach part $parts {
    lappend order {*}[r2c_u_order $part]
  }
  return $order
}
set column_gap [expr {5 * [$block getDbUnitsPerMicron]}]

# Hook a chain of flops between scan_in[index] and scan_out[index].
proc r2c_stitch {block index entries} {
  set previous [r2c_port_net $block "scan_in\[$index\]"]
  foreach entry $entries {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[llength [$block getNets]]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out is tied low in the RTL, and the interface holds it at 0 in
  # functional mode: drop the tie and take the last flop through an AND
  # with scan_en
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_net_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [r2c_port_net $block scan_en]
  [$gate findITerm Y] connect $gated
  $port connect $gated
  $gate setLocation {*}[[lindex $entries end 0] getLocation]
  $gate setPlacementStatus PLACED
  return [llength $entries]
}

#------------------------------------------------------------------------------
# core_clk: seven bands of equal count
#------------------------------------------------------------------------------
set core_flops [lsort -integer -index 1 [dict get $flops core_clk]]
set total [llength $core_flops]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend lengths [r2c_stitch $block $chain [r2c_band_order [lrange $core_flops $first $last] $column_gap]]
}

#------------------------------------------------------------------------------
# hclk: one chain
#------------------------------------------------------------------------------
lappend lengths [r2c_stitch $block $core_chains [r2c_u_order [dict get $flops hclk]]]

puts "scan_stitch: chain lengths $lengths"

#==============================================================================
# scan_order.tcl : chains reordered by clock leaf after the tree
#==============================================================================
# The chains were stitched by place before the tree existed, so neighbours
# in a chain often hang on different leaf buffers, and the skew between
# them cost a hold buffer on most such links. Once the tree is built, each
# chain keeps its flops and its ports and is reordered so that the flops of
# one leaf net follow each other; the leaf groups keep the order of their
# mean position in the placed chain, so the path over the die stays as
# stitched.

source $::env(R2C_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Chains as stitched
#------------------------------------------------------------------------------
# Walked back from each chain's output gate, through buffers, by the flop
# that drives each SI pin.
set chains {}
for {set index 0} {$index < 8} {incr index} {
  set gate [$block findInst "scan_out_gate_$index"]
  if {$gate eq "NULL"} {
    error "scan_order: no scan_out_gate_$index"
  }
  set order {}
  set flop [r2c_source_flop [[$gate findITerm A] getNet]]
  while {$flop ne "NULL"} {
    set order [linsert $order 0 $flop]
    if {[llength $order] > 100000} {
      error "scan_order: chain $index does not end"
    }
    set flop [r2c_source_flop [[$flop findITerm SI] getNet]]
  }
  set chain_input [[[lindex $order 0] findITerm SI] getNet]
  if {[r2c_driver $chain_input] eq "NULL"} {
    error "scan_order: chain $index has no input"
  }
  lappend chains [list $index $chain_input $order]
}

#------------------------------------------------------------------------------
# Reorder by leaf net
#------------------------------------------------------------------------------
proc r2c_links_across {order} {
  set count 0
  set previous ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

set lengths {}
foreach chain $chains {
  lassign $chain index chain_input order

  set groups {}
  set position 0
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $position $flop]
    incr position
  }
  set ranked {}
  dict for {leaf members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
    lappend ranked [list $mean [lmap member $members { lindex $member 1 }]]
  }
  set reordered {}
  foreach group [lsort -real -index 0 $ranked] {
    lappend reordered {*}[lindex $group 1]
  }

  set previous $chain_input
  foreach flop $reordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set output_pin [[$block findInst "scan_out_gate_$index"] findITerm A]
  $output_pin disconnect
  $output_pin connect $previous

  lappend lengths [llength $reordered]
  puts [format "scan_order: chain %d, %d flops on %d leaf nets, links across leaves %d before, %d after" \
    $index [llength $reordered] [dict size $groups] [r2c_links_across $order] [r2c_links_across $reordered]]
}
puts "scan_order: chain lengths $lengths"

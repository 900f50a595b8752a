#==============================================================================
# scan_enable_tree.tcl : buffer tree for scan_en
#==============================================================================
# The scan enable pins are grouped by place, 24 to a buffer, and the buffers
# again, until the port drives one buffer. Each buffer sits at the middle of
# what it drives; the placer legalizes them with the rest.

source $::env(R2C_ROOT)/flow/scan_common.tcl

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set fanout 24

# Split a list of {object x y} into groups of at most fanout, by place.
proc r2c_groups {entries fanout} {
  if {[llength $entries] <= $fanout} {
    return [list $entries]
  }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [r2c_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] [r2c_groups [lrange $sorted $half end] $fanout]]
}

# Root: the port's net, or the output of the buffer that the placer put at
# the port. Every scan enable pin is taken from wherever it hangs now, and
# buffers left driving nothing are removed.
set port_net [r2c_port_net $block scan_en]
set port_buffer NULL
set port_loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $port_loads 0] getInst]
  set port_net [[$port_buffer findITerm Y] getNet]
}

set loads {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  lassign [$inst getLocation] x y
  lappend loads [list $iterm $x $y]
}
foreach entry $loads {
  [lindex $entry 0] disconnect
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {$inst eq $port_buffer || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
}

set level 0
set count 0
while {[llength $loads] > 1} {
  set next {}
  foreach group [r2c_groups $loads $fanout] {
    set xs [lmap entry $group { lindex $entry 1 }]
    set ys [lmap entry $group { lindex $entry 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # instance and net must differ in name: a netlist reader refuses a cell
    # named like a wire
    set buffer [odb::dbInst_create $block $master "scan_en_tree_${level}_$count"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$count"]
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr count
  }
  set loads $next
  incr level
}
global_connect
puts "scan_enable_tree: $count buffers in $level levels, $removed old buffers removed"

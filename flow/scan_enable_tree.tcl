#==============================================================================
# scan_enable_tree.tcl : buffer tree for scan_en
#==============================================================================
# The scan enable pins of the scan flops and of the clock gates are grouped
# by place, 24 to a buffer, and the buffers again, until the port drives one
# buffer. Each buffer sits at the middle of what it drives; the placer
# legalizes them with the rest.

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

# A clock gate's SE is taken where it comes from scan_en through buffers
# and an even number of inverters, as the timing-driven placer rebuffers
# the port's net with both.
proc r2c_from_scan_enable {net} {
  set inverters 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [r2c_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match *dbBTerm* $driver]} {
      return [expr {[$driver getName] eq "scan_en" && $inverters % 2 == 0}]
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      return 0
    }
    if {[string match INV* $cell]} {
      incr inverters
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set loads {}
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    if {![r2c_from_scan_enable [[$inst findITerm SE] getNet]]} continue
    incr gates
  } elseif {![string match SDF* $master_name]} {
    continue
  }
  set iterm [$inst findITerm SE]
  lassign [$inst getLocation] x y
  lappend loads [list $iterm $x $y]
}
set pins [llength $loads]
foreach entry $loads {
  [lindex $entry 0] disconnect
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    # spare cells drive nothing by design
    if {$inst eq $port_buffer || [string match spare_* [$inst getName]] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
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
puts "scan_enable_tree: $pins scan enable pins ($gates clock gates), $count buffers in $level levels, $removed old buffers removed"

#==============================================================================
# hold_buffers.tcl : hold buffers by the pins they feed
#==============================================================================
# R2C_ODB=DB, run by make hold-buffers (in the place-and-route tool)

read_db $::env(R2C_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A hold buffer's class comes from the pins at the end of its chain of
# hold buffers: a scan flop's SI, an SRAM pin, or anything else.
proc r2c_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]] && $depth < 32} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[r2c_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set classes {scan 0 sram 0 functional 0}
set areas   {scan 0.0 sram 0.0 functional 0.0}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set class functional
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach sink [r2c_sinks [$output getNet] 0] {
      set master [[$sink getInst] getMaster]
      if {[$master isBlock]} {
        set class sram
      } elseif {[string match SDF* [$master getName]] && [[$sink getMTerm] getName] eq "SI" && $class ne "sram"} {
        set class scan
      }
    }
  }
  set master [$inst getMaster]
  dict incr classes $class
  dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}

set total 0
set total_area 0.0
foreach class {scan sram functional} {
  puts [format "hold_buffers: %-10s %6d cells %8.1f um2" $class [dict get $classes $class] [dict get $areas $class]]
  incr total [dict get $classes $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts [format "hold_buffers: %-10s %6d cells %8.1f um2" total $total $total_area]

#==============================================================================
# port_buffers.tcl : a kept buffer at every signal port
#==============================================================================
# The placer's repair rebuilds logic through the port buffers, and one run
# left row_tvalid driving an AND gate straight. Every input port whose net
# reaches anything but buffers, and every output port not driven by a
# buffer, gets a buffer of its own here; all port buffers are then marked
# dont-touch so that later repairs keep them.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_cell BUFx2_ASAP7_75t_R

proc r2c_sta_net {name} {
  return [get_nets [string map {[ \\[ ] \\]} $name]]
}

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {core_clk hclk}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]

  set bare 0
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![string match BUF* $cell]} {
      set bare 1
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![string match BUF* $cell]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [r2c_sta_net [$net getName]] -buffer_cell $port_cell -location $location \
      -buffer_name port_buffer -net_name port_net
    incr added
    set net [$bterm getNet]
  }

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port_buffers: $added buffers added, $kept port buffers kept"

#==============================================================================
# layout_boxes.tcl : outlines of a placed layout, for its picture
#==============================================================================
# R2C_ODB=IN.odb R2C_BOXES=OUT.txt, run by make picture (place-and-route tool)
# One line a shape in um: kind x0 y0 x1 y1 (die, core, macro, cell, tap,
# gate, spare, used, pair, pin); a macro line also names its pin edge. Fill
# and decap cells are left out. R2C_USED names a list of used spare cells.
read_db $::env(R2C_ODB)
set used {}
if {[info exists ::env(R2C_USED)]} {
  set channel [open $::env(R2C_USED) r]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      lappend used [string trim $line]
    }
  }
  close $channel
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $::env(R2C_BOXES) w]

proc r2c_box {channel kind box units {extra ""}} {
  puts $channel [format "%s %.3f %.3f %.3f %.3f %s" $kind \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}] $extra]
}

r2c_box $channel die [$block getDieArea] $units
r2c_box $channel core [$block getCoreArea] $units
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    # pin edge: west in R0 and MX, east in MY and R180
    set edge [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
    r2c_box $channel macro [$inst getBBox] $units $edge
  } elseif {[string match TAPCELL* [$master getName]]} {
    r2c_box $channel tap [$inst getBBox] $units
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[string match ICG* [$master getName]]} {
    r2c_box $channel gate [$inst getBBox] $units
  } elseif {[$inst getName] in $used} {
    r2c_box $channel used [$inst getBBox] $units
  } elseif {[string match spare_* [$inst getName]]} {
    r2c_box $channel spare [$inst getBBox] $units
  } elseif {[string match *g_metal_revision* [$inst getName]]} {
    r2c_box $channel pair [$inst getBBox] $units
  } else {
    r2c_box $channel cell [$inst getBBox] $units
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      r2c_box $channel pin $box $units
    }
  }
}
close $channel

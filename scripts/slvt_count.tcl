#==============================================================================
# slvt_count.tcl : SLVT instances, Vt mix and clock-cell Vt
#==============================================================================
# R2C_ODB=DB, run by make slvt-count (in the place-and-route tool)
# Fails on any SLVT instance, and on a clock buffer, inverter or gate that
# is not LVT (cells that drive a clock net).
read_db $::env(R2C_ODB)
set counts {RVT 0 LVT 0 SLVT 0 other 0 physical 0}
set slvt {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  # fillers, decaps and taps stay out of the mix, but not out of the SLVT count
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] && ![regexp {_SL$} $name]} {
    dict incr counts physical
    continue
  }
  switch -regexp -- $name {
    {_SL$}  { dict incr counts SLVT; lappend slvt [$inst getName] }
    {_L$}   { dict incr counts LVT }
    {_R$}   { dict incr counts RVT }
    default { dict incr counts other }
  }
}
set cells [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
puts [format "slvt_count: %d SLVT instances (limit 0); RVT %d (%.1f%%), LVT %d (%.1f%%), macros and others %d, fillers, decaps and taps %d" \
  [dict get $counts SLVT] [dict get $counts RVT] [expr {100.0 * [dict get $counts RVT] / $cells}] \
  [dict get $counts LVT] [expr {100.0 * [dict get $counts LVT] / $cells}] [dict get $counts other] [dict get $counts physical]]
foreach name [lrange $slvt 0 9] {
  puts "slvt_count: SLVT $name"
}
set clock_cells 0
set not_lvt {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr clock_cells
      if {![string match *_L [$master getName]]} {
        lappend not_lvt "[$inst getName] ([$master getName])"
      }
    }
  }
}
puts "slvt_count: $clock_cells clock cells, [llength $not_lvt] of them not LVT"
foreach name [lrange $not_lvt 0 9] {
  puts "slvt_count: clock cell not LVT: $name"
}
if {[dict get $counts SLVT] || [llength $not_lvt]} {
  exit 1
}

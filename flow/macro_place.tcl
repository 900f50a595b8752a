#==============================================================================
# macro_place.tcl : the 19 SRAMs along the data flow, west to east
#==============================================================================
# Row buffer: banks 0-3 and 4-7 in two columns near the west edge, facing a
# channel that holds the walkers, so that lane w (banks w and w+4) sits at
# one height on both sides of walker w. Value and offset banks: two columns
# toward the east, both facing east. Banks 0-3 face the value channel, where
# the placer puts their write queues, and banks 4-7 face the drain, which
# reads them and holds their write queues too. The validity bank on top of
# banks 0-3 faces the value channel as well, and the one on top of banks 4-7
# faces west. The schema SRAM stands at the north edge above them, near the
# AHB pins. Every macro has its pins on its west edge in R0, so MY faces
# them east.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Macros by master and by the index in their generate block.
proc r2c_macros {block master_name group} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    # the netlist's escaped names may keep a backslash before each bracket
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "${group}\\\[(\\d+)\\\]" $name -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

set row_banks    [r2c_macros $block fakeram_256x64 u_rowbuf.*g_bank]
set value_banks  [r2c_macros $block fakeram_256x64 u_colbuf.*g_value]
set valid_banks  [r2c_macros $block fakeram7_128x64 u_colbuf.*g_valid]
set schema       {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28" && [string match *u_schema* [$inst getName]]} {
    lappend schema $inst
  }
}
if {[dict size $row_banks] != 8 || [dict size $value_banks] != 8 || [dict size $valid_banks] != 2 || [llength $schema] != 1} {
  error "macro_place: expected 8 row banks, 8 value banks, 2 validity banks and 1 schema SRAM"
}

#------------------------------------------------------------------------------
# Columns and channels
#------------------------------------------------------------------------------
set bank_width  [expr {double([[[dict get $row_banks 0] getMaster] getWidth]) / $units}]
set bank_height [expr {double([[[dict get $row_banks 0] getMaster] getHeight]) / $units}]

# Free width shared by five strips: ingest (west), walker channel, column
# builder, value channel and drain (east). A strip beside a macro needs
# 14 um, or its rows get no taps.
#
# A smaller outline gives the strips' widths in R2C_CHANNEL_WIDTHS (west,
# walker, builder and value; the east strip takes the rest), as its
# specification derives them.
set free [expr {$core_width - 4 * $bank_width}]
set least 14.04
if {[info exists ::env(R2C_CHANNEL_WIDTHS)]} {
  set strips $::env(R2C_CHANNEL_WIDTHS)
  dict set strips east [expr {$free - [tcl::mathop::+ {*}[dict values $strips]]}]
  if {[dict get $strips east] < $least} {
    error "macro_place: east strip [dict get $strips east] um, under $least um"
  }
} else {
  set shares {west 0.18 walker 0.27 builder 0.20 value 0.20 east 0.15}
  set strips {}
  dict for {name share} $shares {
    dict set strips $name [expr {max($least, $share * $free)}]
  }
  set excess [expr {[tcl::mathop::+ {*}[dict values $strips]] - $free}]
  if {$excess > 0} {
    set strips [dict map {name width} $strips { expr {$width - $excess / 5.0} }]
  }
}

# x on a 0.432 um grid (sites and M5 tracks), y on the M4 pitch
proc r2c_snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set row_west_x   [r2c_snap [expr {$core_x0 + [dict get $strips west]}] 0.432]
set row_east_x   [r2c_snap [expr {$row_west_x + $bank_width + [dict get $strips walker]}] 0.432]
set value_west_x [r2c_snap [expr {$row_east_x + $bank_width + [dict get $strips builder]}] 0.432]
set value_east_x [r2c_snap [expr {$value_west_x + $bank_width + [dict get $strips value]}] 0.432]

#------------------------------------------------------------------------------
# Placement, stacked from the south edge
#------------------------------------------------------------------------------
proc r2c_place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Stacked macros stand R2C_STACK_GAP apart (on the M4 pitch): abutted, the
# pins at their corners came closer than the M4 spacing and the router left
# shorts, and the gaps carry the horizontal wires that cross a column on M2
# and M4.
set stack_gap $::env(R2C_STACK_GAP)
set bank_pitch [expr {$bank_height + $stack_gap}]

for {set lane 0} {$lane < 4} {incr lane} {
  set y [expr {$core_y0 + $lane * $bank_pitch}]
  r2c_place [dict get $row_banks $lane]            $row_west_x   $y MY
  r2c_place [dict get $row_banks [expr {$lane + 4}]] $row_east_x $y R0
  r2c_place [dict get $value_banks $lane]          $value_west_x $y MY
  r2c_place [dict get $value_banks [expr {$lane + 4}]] $value_east_x $y MY
}

set valid_y [expr {$core_y0 + 4 * $bank_pitch}]
r2c_place [dict get $valid_banks 0] $value_west_x $valid_y MY
r2c_place [dict get $valid_banks 1] $value_east_x $valid_y R0

# schema pins face west, toward the walk control and AHB logic
set schema_height [expr {double([[[lindex $schema 0] getMaster] getHeight]) / $units}]
r2c_place [lindex $schema 0] $value_east_x [expr {$core_y1 - $schema_height}] R0

puts [format "macro_place: strips west %.2f walker %.2f builder %.2f value %.2f east %.2f um" \
  {*}[dict values $strips]]

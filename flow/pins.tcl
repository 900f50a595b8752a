#==============================================================================
# pins.tcl : ports by interface on their edges
#==============================================================================
# Each interface is spread evenly over its stretch of edge in bus order.
# West and east pins are on M4, north and south pins on M5.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $units}]
set die_y0 [expr {double([$die yMin]) / $units}]
set die_x1 [expr {double([$die xMax]) / $units}]
set die_y1 [expr {double([$die yMax]) / $units}]
set ::r2c_die [list $die_x0 $die_y0 $die_x1 $die_y1]

# Port names by pattern, buses in bit order.
proc r2c_ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set name [$bterm getName]
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list $bit $name]
      }
    }
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Spread ports over an edge between two positions along it.
proc r2c_spread {names edge from to} {
  lassign $::r2c_die die_x0 die_y0 die_x1 die_y1
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list $die_x0 $along] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_x1 $along] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along $die_y0] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_y1] -force_to_die_boundary }
    }
    incr index
  }
}

set width  [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set middle [expr {$die_y0 + $height / 2}]
set corner 4.0

#------------------------------------------------------------------------------
# West: row input, with core_clk and core_rst_n at the middle
#------------------------------------------------------------------------------
set row_ports [r2c_ports $block {row_tvalid row_tready row_tlast row_tuser row_tkeep* row_tdata*}]
set half [expr {[llength $row_ports] / 2}]
r2c_spread [lrange $row_ports 0 [expr {$half - 1}]] west [expr {$die_y0 + $corner}] [expr {$middle - 2.0}]
r2c_spread {core_clk core_rst_n} west [expr {$middle - 1.0}] [expr {$middle + 1.0}]
r2c_spread [lrange $row_ports $half end] west [expr {$middle + 2.0}] [expr {$die_y1 - $corner}]

#------------------------------------------------------------------------------
# East: column output, above the value columns
#------------------------------------------------------------------------------
# Over the SRAMs only M6 runs horizontally. With the pins down the whole
# edge, the drain spread along it and the value banks' traffic to it
# overflowed M6 over the east column; above the stack (four value banks and
# a validity bank, R2C_STACK_GAP apart, see macro_place.tcl) every layer is
# free.
#
# A shorter edge keeps about the same pin pitch by starting the pins at the
# validity bank on top of the stack (R2C_COLUMN_PINS_AT_VALIDITY=1), whose
# pins face the value strip, not the east edge.
set db [ord::get_db]
set stack_top [expr {double([[$block getCoreArea] yMin]) / $units + $::env(R2C_STACK_GAP) * 5 + \
  (4 * [[$db findMaster fakeram_256x64] getHeight] + [[$db findMaster fakeram7_128x64] getHeight]) / double($units)}]
if {[info exists ::env(R2C_COLUMN_PINS_AT_VALIDITY)] && $::env(R2C_COLUMN_PINS_AT_VALIDITY)} {
  set stack_top [expr {$stack_top - $::env(R2C_STACK_GAP) - [[$db findMaster fakeram7_128x64] getHeight] / double($units)}]
}
set col_ports [r2c_ports $block {col_tvalid col_tready col_tlast col_tid* col_tuser* col_tkeep* col_tdata*}]
r2c_spread $col_ports east [expr {$stack_top + $corner}] [expr {$die_y1 - $corner}]

#------------------------------------------------------------------------------
# North: AHB-Lite with hclk and hresetn, over the east part near the schema
#------------------------------------------------------------------------------
set ahb_inputs  [r2c_ports $block {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata*}]
set ahb_outputs [r2c_ports $block {ahb_hreadyout ahb_hresp ahb_hrdata*}]
r2c_spread [concat $ahb_inputs {hclk hresetn} $ahb_outputs] north [expr {$die_x0 + 0.35 * $width}] [expr {$die_x1 - $corner}]

#------------------------------------------------------------------------------
# South: test
#------------------------------------------------------------------------------
set test_ports [r2c_ports $block {scan_en test_mode scan_in* scan_out*}]
r2c_spread $test_ports south [expr {$die_x0 + $corner}] [expr {$die_x1 - $corner}]

puts "pins: [llength [$block getBTerms]] ports placed"

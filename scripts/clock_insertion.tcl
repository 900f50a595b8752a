#==============================================================================
# clock_insertion.tcl : core_clk arrival at the sinks, one corner
#==============================================================================
# R2C_ODB=6_final.odb R2C_LIBS="..." R2C_CORNER=ss R2C_ROWS=FILE R2C_TABLE=FILE
#   run by make handoff-tables (in the place-and-route tool), one session a
#   corner; appends the corner's rows and writes the table of all rows

foreach lib $::env(R2C_LIBS) {
  read_liberty $lib
}
read_db $::env(R2C_ODB)
set ::clock_tree_built 1
read_sdc constraints/r2c_func.sdc
source flow/layer_rc.tcl
unset_timing_derate
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Rising arrival from the port, as the clock report measures it
set flops  {}
set macros {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock == true"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
    lappend macros $arrival
  } else {
    lappend flops $arrival
  }
}
if {[llength $macros] != 19 || ![llength $flops]} {
  error "clock_insertion: [llength $flops] flops and [llength $macros] SRAM clock pins, 19 expected"
}

# The SRAM clock pins load the tree with the macros' typical view at
# every corner, so their rows are marked as estimates.
set corner [string toupper $::env(R2C_CORNER)]
set channel [open $::env(R2C_ROWS) a]
foreach {sinks times} [list flops $flops "SRAM clock pins (estimate)" $macros "all sinks (estimate)" [concat $flops $macros]] {
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  puts $channel [list $corner $sinks [llength $times] \
    [format %.1f $minimum] [format %.1f $maximum] [format %.1f $mean] [format %.1f [expr {$maximum - $minimum}]]]
}
close $channel

#------------------------------------------------------------------------------
# Table of every corner so far, in reStructuredText
#------------------------------------------------------------------------------
set rows {}
set channel [open $::env(R2C_ROWS) r]
foreach row [split [string trim [read $channel]] \n] {
  set count [lindex $row 2]
  while {[regsub {^(\d+)(\d{3})} $count {\1,\2} count]} {}
  lappend rows [lreplace $row 2 2 $count]
}
close $channel
set header {Corner Sinks Count "Minimum (ps)" "Maximum (ps)" "Mean (ps)" "Spread (ps)"}
set widths [lmap column $header { string length $column }]
foreach row $rows {
  set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set lines [list $rule]
foreach row [concat [list $header] $rows] {
  set cells {}
  foreach value $row width $widths {
    lappend cells [format [expr {[llength $cells] < 2 ? "%-${width}s" : "%${width}s"}] $value]
  }
  lappend lines [string trimright [join $cells "  "]]
  if {$row eq $header} {
    lappend lines $rule
  }
}
lappend lines $rule

set channel [open $::env(R2C_TABLE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

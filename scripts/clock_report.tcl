#==============================================================================
# clock_report.tcl : core_clk insertion delay and skew at one corner
#==============================================================================
# R2C_ODB=4_cts.odb R2C_CORNER=SS R2C_LIBS="..." R2C_REPORT=FILE [R2C_EXTRACT=1]
#   [R2C_SDC=constraints/r2c_func.sdc], make clock-report (in the
#   place-and-route tool)
# Arrival of the core_clk edge at every flop and at the 19 SRAM clock pins,
# from the port, with no OCV derate. Wires are estimated on M5, or extracted
# from a routed database with R2C_EXTRACT=1. Limits: 350 ps of insertion and
# 80 ps of skew, and no row-buffer bank clocked before the mean of its
# lane's walker registers. Appends to the report.

set insertion_limit 350.0
set skew_limit      80.0

foreach lib $::env(R2C_LIBS) {
  read_liberty $lib
}
read_db $::env(R2C_ODB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(R2C_SDC)] ? $::env(R2C_SDC) : "constraints/r2c_func.sdc"}]
source flow/layer_rc.tcl
unset_timing_derate
if {[info exists ::env(R2C_EXTRACT)] && $::env(R2C_EXTRACT)} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set flops  {}
set macros {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock == true"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
    lappend macros [list [get_full_name $pin] $arrival]
  } else {
    lappend flops [list [get_full_name $pin] $arrival]
  }
}

proc spread {entries} {
  set times [lmap entry $entries { lindex $entry 1 }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
lassign [spread $flops] flop_min flop_max
lassign [spread [concat $flops $macros]] all_min all_max
lassign [spread $macros] macro_min macro_max
set insertion [expr {$all_max}]
set skew [expr {$all_max - $all_min}]

set corner $::env(R2C_CORNER)
set lines {}
lappend lines [format "%s core_clk: %d flops %.1f to %.1f ps, %d SRAM clock pins %.1f to %.1f ps" \
  $corner [llength $flops] $flop_min $flop_max [llength $macros] $macro_min $macro_max]
lappend lines [format "%s core_clk: insertion %.1f ps (limit %.0f), skew %.1f ps over all sinks (limit %.0f), %.1f ps over flops" \
  $corner $insertion $insertion_limit $skew $skew_limit [expr {$flop_max - $flop_min}]]
foreach entry [lrange [lsort -real -decreasing -index 1 $flops] 0 4] {
  lappend lines [format "%s   latest  %7.1f ps  %s" $corner [lindex $entry 1] [lindex $entry 0]]
}
foreach entry [lrange [lsort -real -index 1 [concat $flops $macros]] 0 4] {
  lappend lines [format "%s   earliest %7.1f ps  %s" $corner [lindex $entry 1] [lindex $entry 0]]
}
# row-buffer banks against their lane's walker registers (lane w: banks w, w+4)
set early_banks 0
foreach entry [lsort -index 0 $macros] {
  lassign $entry name arrival
  if {![regexp {u_rowbuf\.g_bank\[(\d+)\]} [string map {\\ ""} $name] -> bank]} continue
  set lane [expr {$bank % 4}]
  set walker {}
  foreach flop $flops {
    if {[string match "g_walker\\\[$lane\\\].u_walker.*" [string map {\\ ""} [lindex $flop 0]]]} {
      lappend walker [lindex $flop 1]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$walker] / double([llength $walker])}]
  set offset [expr {$arrival - $mean}]
  if {$offset < 0} {
    incr early_banks
  }
  lappend lines [format "%s   row bank %d %+6.1f ps after walker %d (mean %.1f ps over %d registers)" \
    $corner $bank $offset $lane $mean [llength $walker]]
}
set verdict [expr {[llength $macros] == 19 && $insertion <= $insertion_limit && $skew <= $skew_limit && !$early_banks ? "PASS" : "FAIL"}]
lappend lines "$corner core_clk: $verdict"

set channel [open $::env(R2C_REPORT) a]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$verdict ne "PASS"} {
  exit 1
}

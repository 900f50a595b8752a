#==============================================================================
# path_classes.tcl : failing endpoints by unit, hold buffers near setup
#==============================================================================
# R2C_ODB=DB R2C_LIBS="..." R2C_REPORT=FILE [R2C_MODE=1g_func]
#   [R2C_PROPAGATED=1] [R2C_EXTRACT=1 [R2C_SPEF=FILE] | R2C_GRT=1], run by make grade-classes (in the
#   place-and-route tool)

foreach lib $::env(R2C_LIBS) {
  read_liberty $lib
}
read_db $::env(R2C_ODB)
if {[info exists ::env(R2C_PROPAGATED)] && $::env(R2C_PROPAGATED)} {
  set ::clock_tree_built 1
}
set mode [expr {[info exists ::env(R2C_MODE)] ? $::env(R2C_MODE) : "1g_func"}]
source flow/layer_rc.tcl
set extracted [expr {[info exists ::env(R2C_EXTRACT)] && $::env(R2C_EXTRACT)}]
proc r2c_parasitics {extracted} {
  if {[info exists ::env(R2C_SPEF)]} {
    read_spef $::env(R2C_SPEF)
  } elseif {$extracted} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  } elseif {[info exists ::env(R2C_GRT)] && $::env(R2C_GRT)} {
    if {![grt::have_routes]} {
      error "path_classes: the database holds no global routes"
    }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Wires before the SDC, whose port budgets count from the register nearest
# the mean clock arrival as it is read (see scripts/timing_report.tcl).
r2c_parasitics $extracted
read_sdc constraints/r2c_$mode.sdc
r2c_parasitics $extracted

# A hold buffer within this much of the setup limit sits on a setup-critical
# segment (ps).
set critical_margin 100.0

#------------------------------------------------------------------------------
# Classes, by the endpoint's instance
#------------------------------------------------------------------------------
set classes {
  queue_data   {u_colbuf.g_queue\[*\].*_register*}     "column buffer, bank queue entries"
  colbuf_other {u_colbuf.*}                              "column buffer, other"
  row_address  {u_rowbuf.*}                              "row-bank address and gate enables (W2)"
  walker       {g_walker\[*\].u_walker.*}                "walker registers"
  colbuild     {u_colbuild.*}                            "column builder"
  ingest       {u_ingest.*}                              "ingest"
  drain        {u_drain.*}                               "drain"
  ahb          {u_ahb.*}                                 "AHB"
  walk_ctrl    {u_walk_ctrl.*}                           "walk control"
  other        {*}                                       "others"
}

proc endpoint_class {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {![llength $cells]} {
    return other
  }
  set name [get_full_name $cells]
  foreach {class pattern title} $::classes {
    if {$class eq "row_address" && [get_property $pin lib_pin_name] ni {ENA} &&
        ![string match addr_in* [get_property $pin lib_pin_name]]} {
      continue
    }
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other
}

# Cells that drive the path (the launch register included), RVT among them,
# and the hold buffers on it with their delays
proc path_cells {path} {
  set cells {}
  set rvt 0
  set holds {}
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [llength [get_cells -quiet -of_objects $pin]]} {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$name ni $cells} {
        lappend cells $name
        if {[string match *_R [get_property $cell ref_name]]} {
          incr rvt
        }
        if {[string match hold* $name]} {
          lappend holds [format "%s %.1f" $name [expr {$arrival - $previous_arrival}]]
        }
      }
    }
    set previous_arrival $arrival
  }
  return [list [llength $cells] $rvt $holds]
}

# Delay of one buffer on a path: arrival at its output less that at its input
proc buffer_delay {path name} {
  set input_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells] || [get_full_name $cells] ne $name} continue
    if {[get_property $pin direction] eq "input"} {
      set input_arrival [get_property $point arrival]
    } else {
      return [expr {[get_property $point arrival] - $input_arrival}]
    }
  }
  return 0.0
}

proc path_line {path} {
  lassign [path_cells $path] count rvt holds
  set hold_text [expr {[llength $holds] ? "[llength $holds] ([join $holds {, }] ps)" : "0"}]
  return [format "slack %.1f ps, %d cells, %d RVT, hold buffers %s\n    from %s\n    to   %s" \
    [get_property $path slack] $count $rvt $hold_text \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

#------------------------------------------------------------------------------
# Failing endpoints, one path each
#------------------------------------------------------------------------------
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
    dict set worst $endpoint [list $slack $path]
  }
}

set counts {}
set totals {}
set worst_paths {}
set starts_at_macro 0
set tns 0.0
foreach {endpoint entry} $worst {
  lassign $entry slack path
  set class [endpoint_class [get_property $path endpoint]]
  dict incr counts $class
  dict set totals $class [expr {([dict exists $totals $class] ? [dict get $totals $class] : 0.0) + $slack}]
  set tns [expr {$tns + $slack}]
  if {![dict exists $worst_paths $class] || $slack < [get_property [dict get $worst_paths $class] slack]} {
    dict set worst_paths $class $path
  }
  if {$class eq "walker"} {
    set start_cells [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $start_cells] && [string match fakeram* [get_property $start_cells ref_name]]} {
      incr starts_at_macro
    }
  }
}

# The enumeration must account for the timer's own total.
set timer_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set complete [expr {abs($tns - $timer_tns) <= 0.5 + 0.001 * abs($timer_tns)}]

#------------------------------------------------------------------------------
# Worst path of every class, passing or not
#------------------------------------------------------------------------------
# For the comparison with sign-off's timing; classes with no endpoint
# within this many ps of the limit are left out.
set listed_margin 300.0
set class_worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $listed_margin] {
  set class [endpoint_class [get_property $path endpoint]]
  if {![dict exists $class_worst $class] || [get_property $path slack] < [get_property [dict get $class_worst $class] slack]} {
    dict set class_worst $class $path
  }
}

#------------------------------------------------------------------------------
# W1 and W2
#------------------------------------------------------------------------------
set walker_registers [get_cells -filter "is_sequential == true" {*g_walker*u_walker*}]
set row_macros       [get_cells -filter "ref_name =~ fakeram*" {*u_rowbuf*}]
set read_data        [get_pins -of_objects $row_macros -filter "direction == output"]
set addresses        [get_pins -of_objects $row_macros -filter {name =~ addr_in*}]
set walker_data      [get_pins -of_objects $walker_registers -filter "direction == input"]
set walker_clocks    [get_pins -of_objects $walker_registers -filter "is_clock == true"]
set w1 [lindex [find_timing_paths -path_delay max -from $read_data -to $walker_data -group_path_count 1] 0]
set w2 [lindex [find_timing_paths -path_delay max -from $walker_clocks -to $addresses -group_path_count 1] 0]

#------------------------------------------------------------------------------
# Hold buffers on setup-critical segments
#------------------------------------------------------------------------------
set hold_buffers [get_cells -quiet hold*]
set critical {}
foreach buffer $hold_buffers {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set setup [get_property $output slack_max]
  if {$setup ne "INF" && $setup < $critical_margin} {
    lappend critical [list $setup $buffer $output]
  }
}
set critical [lsort -real -index 0 $critical]
set critical_classes {}
set critical_lines {}
foreach entry $critical {
  lassign $entry setup buffer output
  set path [lindex [find_timing_paths -path_delay max -through $output -group_path_count 1] 0]
  set class [endpoint_class [get_property $path endpoint]]
  dict incr critical_classes $class
  set delay [buffer_delay $path [get_full_name $buffer]]
  lappend critical_lines [format "%-14s %-20s setup %7.1f  delay %5.1f  %-12s %s -> %s" \
    [get_full_name $buffer] [get_property $buffer ref_name] $setup $delay $class \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------
set clocks [expr {[info exists ::clock_tree_built] ? "propagated clocks" : "ideal clocks"}]
set wires  [expr {$extracted ? "extracted wires" : "wires from placement"}]
if {[info exists ::env(R2C_SPEF)]} {
  set wires "wires from [file tail $::env(R2C_SPEF)]"
}
if {!$extracted && [info exists ::env(R2C_GRT)] && $::env(R2C_GRT)} {
  set wires "wires from global routing"
}
set channel [open $::env(R2C_REPORT) w]
puts $channel "== summary ($mode, SS, $clocks, $wires)"
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] $timer_tns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel [format "failing endpoints %d, their total %.1f ps (timer %.1f ps)" [dict size $worst] $tns $timer_tns]
puts $channel [format "W1 %.1f ps, W2 %.1f ps" [get_property $w1 slack] [get_property $w2 slack]]
puts $channel ""
puts $channel "== failing endpoints by unit"
puts $channel [format "%-42s %9s %9s %11s" class endpoints "worst ps" "total ps"]
foreach {class pattern title} $classes {
  if {![dict exists $counts $class]} {
    puts $channel [format "%-42s %9d %9s %11s" $title 0 -- --]
    continue
  }
  puts $channel [format "%-42s %9d %9.1f %11.1f" $title [dict get $counts $class] \
    [get_property [dict get $worst_paths $class] slack] [dict get $totals $class]]
}
puts $channel "walker registers reached from row-bank read data (W1): $starts_at_macro"
puts $channel ""
puts $channel "== worst path of each class"
foreach {class pattern title} $classes {
  if {[dict exists $worst_paths $class]} {
    puts $channel "$title: [path_line [dict get $worst_paths $class]]"
  }
}
puts $channel "W1: [path_line $w1]"
puts $channel "W2: [path_line $w2]"
puts $channel ""
puts $channel [format "== worst path of every class, within %.0f ps of the limit" $listed_margin]
foreach {class pattern title} $classes {
  if {[dict exists $class_worst $class]} {
    puts $channel "$title: [path_line [dict get $class_worst $class]]"
  }
}
puts $channel ""
puts $channel [format "== hold buffers within %.0f ps of the setup limit: %d of %d" $critical_margin [llength $critical] [llength $hold_buffers]]
foreach {class pattern title} $classes {
  if {[dict exists $critical_classes $class]} {
    puts $channel [format "%-42s %9d" $title [dict get $critical_classes $class]]
  }
}
foreach line $critical_lines {
  puts $channel $line
}
close $channel

puts [format "path_classes: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints, W1 %.1f ps, W2 %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $timer_tns [dict size $worst] [get_property $w1 slack] [get_property $w2 slack]]
puts [format "path_classes: %d hold buffers, %d within %.0f ps of the setup limit" [llength $hold_buffers] [llength $critical] $critical_margin]
if {!$complete} {
  puts [format "path_classes: FAIL, the endpoints listed total %.1f ps against the timer's %.1f ps" $tns $timer_tns]
  exit 1
}

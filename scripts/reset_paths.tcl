#==============================================================================
# reset_paths.tcl : reset assertion through the synchronizer clears
#==============================================================================
# R2C_ODB=DB R2C_LIBS="..." R2C_SDC=FILE R2C_REPORT=FILE [R2C_CASE=TCL]
#   run by make reset-paths (in the place-and-route tool)
# The timer stops at a clear pin unless told to follow the clear arcs, so
# sign-off times a reset port only up to its synchronizer. Here the arcs are
# followed from each reset port to every input that it reaches, at SS in
# func on extracted wires. Bounds, from the SDC's clock periods:
#   hresetn     every input, within the ports' set_max_delay (one core_clk
#               period), which must lie inside one hclk cycle
#   core_rst_n  the clear pins and row_tready and col_tvalid within the
#               set_max_delay, every input past the clear within two
#               core_clk periods

foreach lib $::env(R2C_LIBS) {
  read_liberty $lib
}
read_db $::env(R2C_ODB)
set ::clock_tree_built 1
source flow/layer_rc.tcl
proc r2c_extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

r2c_extract
read_sdc $::env(R2C_SDC)
r2c_extract
if {[info exists ::env(R2C_CASE)]} {
  source $::env(R2C_CASE)
}
set sta_preset_clear_arcs_enabled 1

set core_period [get_property [get_clocks core_clk] period]
set ahb_period  [get_property [get_clocks hclk] period]
set faults {}
set lines  {}

# A path is past the clear when one of its pins before the end is the clear
# or set pin of a register.
proc r2c_past_clear {points} {
  foreach point [lrange $points 0 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] && [get_property $pin lib_pin_name] in {RESETN SETN}} {
      return 1
    }
  }
  return 0
}

#------------------------------------------------------------------------------
# Every endpoint of each reset port
#------------------------------------------------------------------------------
foreach port {hresetn core_rst_n} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set count(before) 0
  set count(past)   0
  set worst(before) {}
  set worst(past)   {}
  set slack_worst   {}
  set request_seen  0
  foreach end $ends {
    set points  [get_property $end points]
    set start   [get_property [lindex $points 0] arrival]
    set delay   [expr {[get_property [lindex $points end] arrival] - $start}]
    set slack   [get_property $end slack]
    set name    [get_full_name [get_property $end endpoint]]
    set kind    [expr {[r2c_past_clear $points] ? "past" : "before"}]
    incr count($kind)
    if {$worst($kind) eq "" || $delay > [lindex $worst($kind) 0]} {
      set worst($kind) [list $delay $name]
    }
    if {$slack_worst eq "" || $slack < [lindex $slack_worst 0]} {
      set slack_worst [list $slack $name $kind]
    }
    if {[string match {u_ahb.request_q*} $name] && $kind eq "past"} {
      set request_seen 1
    }
    if {$kind eq "before" || $port eq "hresetn"} {
      if {$slack < 0} {
        lappend faults [format "%s: %s %.1f ps over the set_max_delay" $port $name [expr {-$slack}]]
      }
    } elseif {$delay > 2 * $core_period} {
      lappend faults [format "%s: %s %.1f ps past the clear, over two core_clk periods (%.0f ps)" \
        $port $name $delay [expr {2 * $core_period}]]
    }
  }
  foreach kind {before past} {
    if {$count($kind) == 0} {
      lappend faults "$port: no path $kind the synchronizer clear"
      continue
    }
    lappend lines [format "%-10s %-6s clear: %5d inputs, longest %7.1f ps to %s" \
      $port $kind $count($kind) {*}$worst($kind)]
  }
  if {$slack_worst ne ""} {
    lappend lines [format "%-10s worst slack against the set_max_delay %.1f ps at %s (%s clear)" $port {*}$slack_worst]
  }
  if {$port eq "hresetn" && !$request_seen} {
    lappend faults "hresetn: u_ahb.request_q is not reached through the synchronizer clear"
  }
}

# The hresetn bound must leave the write's request inside one hclk cycle.
if {$core_period >= $ahb_period} {
  lappend faults [format "hresetn: bound of one core_clk period (%.0f ps) not inside one hclk cycle (%.0f ps)" \
    $core_period $ahb_period]
}

#------------------------------------------------------------------------------
# Report and verdict
#------------------------------------------------------------------------------
set channel [open $::env(R2C_REPORT) w]
puts $channel [format "reset_paths: SS func, %s, clear arcs followed, core_clk %.0f ps, hclk %.0f ps" \
  $::env(R2C_SDC) $core_period $ahb_period]
foreach line $lines {
  puts $channel $line
}
foreach fault $faults {
  puts $channel "fault: $fault"
}
with_output_to_variable paths {
  foreach port {hresetn core_rst_n} {
    report_checks -from [get_ports $port] -path_delay max -digits 1
  }
}
puts $channel $paths
close $channel

foreach line $lines {
  puts "reset_paths: $line"
}
# hresetn's few dozen faults come first, so all of them are printed.
foreach fault [lrange $faults 0 99] {
  puts "reset_paths: fault: $fault"
}
if {[llength $faults] > 0} {
  puts "reset_paths: FAIL [llength $faults] faults"
  exit 1
}
puts "reset_paths: PASS"

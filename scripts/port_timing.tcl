#==============================================================================
# port_timing.tcl : routed block's port timing at one corner and mode
#==============================================================================
# R2C_ODB=6_final.odb R2C_LIBS="..." R2C_CORNER=SS R2C_MODE=func R2C_REPORT=FILE
#   [R2C_SDC=constraints/r2c_MODE.sdc R2C_RESET_BOUND=1111], run by make
#   views-check (in the place-and-route tool), one session a corner

foreach lib $::env(R2C_LIBS) {
  read_liberty $lib
}
read_db $::env(R2C_ODB)
set mode $::env(R2C_MODE)
set corner [string toupper $::env(R2C_CORNER)]
set ::clock_tree_built 1
set ::r2c_ideal_drivers 1
read_sdc [expr {[info exists ::env(R2C_SDC)] ? $::env(R2C_SDC) : "constraints/r2c_$mode.sdc"}]
source flow/layer_rc.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The timing model leaves clock uncertainty to the top, and counts the
# capture clock's latency in every max-delay bound. The resets' bound of the
# constraints is restated that way here, so that both sides time the same
# check. The constraints' own bound ignores latency and is the tighter one.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set resets {core_rst_n hresetn}
set reset_bound [expr {[info exists ::env(R2C_RESET_BOUND)] ? $::env(R2C_RESET_BOUND) : 1111}]
set_max_delay $reset_bound -from [get_ports $resets]

set ports {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output}} {
    lappend ports [get_full_name $port]
  }
}
set ports [lsort -dictionary $ports]

#------------------------------------------------------------------------------
# Setup and hold of inputs, clock to output of outputs
#------------------------------------------------------------------------------
# Times count from the clock edge at the block's clock port. An input's
# setup is the period less its latest allowed arrival (for a reset, the bound
# less it), and its hold is its earliest allowed arrival. An output's times
# are its latest and earliest arrivals.
set clocks {core_clk hclk}
foreach clock $clocks {
  set period($clock) [get_property [get_clocks $clock] period]
  set data_pins($clock)  [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]]
  set clock_pins($clock) [all_registers -clock $clock -clock_pins]
}

# A clock gate's enable is checked against the gate's clock like a flop's
# data, and the timing model counts it in an input's setup and hold.
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  foreach clock [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks] {
    set data_pins([get_name $clock]) [concat $data_pins([get_name $clock]) \
      [get_pins -of_objects $gate -filter "name == ENA"]]
  }
}

# One path comes for each path group, and the worst of them counts.
proc worst {args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  foreach other $ends {
    if {[get_property $other slack] < [get_property $end slack]} {
      set end $other
    }
  }
  return [path_times $end]
}

# An output's clock-to-output is its latest (or earliest) arrival over every
# register that reaches it. The path of worst slack need not be that one, as
# clock reconvergence credits each launch path differently: on one layout
# row_tready's worst-slack path arrived 14 ps before its latest.
proc extreme {which args} {
  set ends [find_timing_paths {*}$args -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  foreach other $ends {
    set arrival [get_property $other arrival]
    if {($which eq "latest" && $arrival > [get_property $end arrival]) ||
        ($which eq "earliest" && $arrival < [get_property $end arrival])} {
      set end $other
    }
  }
  return [path_times $end]
}

proc path_times {end} {
  set points [get_property $end points]
  return [list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
    [get_property $end slack]]
}

set lines {}
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$name in $clocks} {
    lappend lines [format "%-16s %-4s %-14s %9s %9s" $name clock - - -]
    continue
  }
  foreach clock $clocks {
    set figures {}
    if {$direction eq "input"} {
      set edge_time [expr {$name in $resets ? $reset_bound : $period($clock)}]
      foreach edge {rise fall} {
        set late  [worst -${edge}_from $port -to $data_pins($clock) -path_delay max]
        set early [worst -${edge}_from $port -to $data_pins($clock) -path_delay min]
        dict set figures setup $edge [expr {[llength $late] ? \
          [format %.2f [expr {$edge_time - [lindex $late 0] - [lindex $late 2]}]] : "-"}]
        dict set figures hold $edge [expr {[llength $early] ? \
          [format %.2f [expr {[lindex $early 0] - [lindex $early 2]}]] : "-"}]
      }
    } else {
      foreach edge {rise fall} {
        set late  [extreme latest -from $clock_pins($clock) -${edge}_to $port -path_delay max]
        set early [extreme earliest -from $clock_pins($clock) -${edge}_to $port -path_delay min]
        dict set figures late $edge [expr {[llength $late] ? [format %.2f [lindex $late 1]] : "-"}]
        dict set figures early $edge [expr {[llength $early] ? [format %.2f [lindex $early 1]] : "-"}]
      }
    }
    dict for {kind edges} $figures {
      lappend lines [format "%-16s %-4s %-14s %9s %9s" $name [string range $direction 0 2] \
        $kind/$clock [dict get $edges rise] [dict get $edges fall]]
    }
  }
}

set channel [open $::env(R2C_REPORT) w]
puts $channel "# port timing, $mode at $corner, extracted wires, ps"
puts $channel [format "# %-14s %-4s %-14s %9s %9s" port dir check rise fall]
puts $channel [join $lines \n]
close $channel
puts "port_timing: [llength $ports] ports, $mode at $corner"

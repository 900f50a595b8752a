#==============================================================================
# power_breakdown.tcl : sign-off power by class, unit and clock gate
#==============================================================================
# R2C_ODB=DB R2C_POWER_DIR=RUN R2C_REPORT=FILE [R2C_LIMITS=signoff/r2c.limits.toml],
# run by make power-breakdown (in the place-and-route tool). The figures are
# sign-off's own, summed here and never recomputed.

if {[info exists ::env(R2C_ROOT)]} {
  set root $::env(R2C_ROOT)
} else {
  set root [file dirname [file dirname [file normalize [info script]]]]
}
source $root/flow/scan_common.tcl

proc fail {message} {
  puts "power_breakdown: FAIL $message"
  exit 1
}

set errors {}
proc unparsed {file line_number reason} {
  lappend ::errors "unparsed line: $file line $line_number: $reason"
}

proc stop_on_errors {} {
  if {[llength $::errors] == 0} return
  foreach message [lrange $::errors 0 9] {
    puts "power_breakdown: FAIL $message"
  }
  if {[llength $::errors] > 10} {
    puts "power_breakdown: FAIL [llength $::errors] errors in all"
  }
  exit 1
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------
foreach variable {R2C_ODB R2C_POWER_DIR R2C_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set instances_file $::env(R2C_POWER_DIR)/power/instances.tsv
set activity_file  $::env(R2C_POWER_DIR)/activity/activity.tcl
set summary_file   $::env(R2C_POWER_DIR)/report.json
foreach file [list $::env(R2C_ODB) $instances_file $activity_file $summary_file] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "missing input $file"
  }
}

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------
read_db $::env(R2C_ODB)
set block [ord::get_db_block]

# Sign-off writes names without the escapes that the database keeps.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists inst_of($name)]} {
    fail "two database instances read as $name"
  }
  set inst_of($name) $inst
  set master_of($name) [[$inst getMaster] getName]
}

#------------------------------------------------------------------------------
# Instance power
#------------------------------------------------------------------------------
set number {^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$}
set lines [read_lines $instances_file]
set header [join {instance cell internal_w switching_w leakage_w total_w} \t]
if {[lindex $lines 0] ne $header} {
  unparsed $instances_file 1 "header is not '[string map {\t " "} $header]'"
}
set line_number 1
foreach line [lrange $lines 1 end] {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    unparsed $instances_file $line_number "[llength $fields] fields, 6 expected"
    continue
  }
  lassign $fields name cell internal switching leakage total
  set reason ""
  foreach column {internal_w switching_w leakage_w total_w} value [list $internal $switching $leakage $total] {
    if {![regexp $number $value]} {
      set reason "$column '$value' is not a number"
      break
    }
  }
  if {$reason eq ""} {
    if {![info exists inst_of($name)]} {
      set reason "no instance $name in the database"
    } elseif {$master_of($name) ne $cell} {
      set reason "$name is $cell here, $master_of($name) in the database"
    } elseif {[info exists row($name)]} {
      set reason "$name listed again"
    } elseif {abs($total - ($internal + $switching + $leakage)) > 1e-6 * abs($total)} {
      set reason "total_w of $name is not the sum of its parts"
    }
  }
  if {$reason ne ""} {
    unparsed $instances_file $line_number $reason
    continue
  }
  set row($name) [list [expr {double($internal)}] [expr {double($switching)}] \
    [expr {double($leakage)}] [expr {double($total)}]]
}
set rows [expr {$line_number - 1}]
unset lines
stop_on_errors

set missing [lsort [lmap name [array names inst_of] {
  if {[info exists row($name)]} continue
  set name
}]]
if {[llength $missing]} {
  fail "[llength $missing] database instances have no row in $instances_file, such as [lindex $missing 0]"
}

#------------------------------------------------------------------------------
# Workload activity
#------------------------------------------------------------------------------
# The file ends with the command block that applies the values. That block
# is skipped as a whole, and only when it runs to the end of the file.
set pattern {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$}
set lines [read_lines $activity_file]
set activity_lines 0
set block_start 0
set line_number 0
foreach line $lines {
  incr line_number
  if {$line eq ""} continue
  if {[regexp $pattern $line -> key density duty] && [regexp $number $density] && [regexp $number $duty]} {
    regsub -all {\\(.)} $key {\1} key
    if {[info exists activity($key)]} {
      unparsed $activity_file $line_number "$key given again"
      continue
    }
    set activity($key) [list [expr {double($density)}] [expr {double($duty)}]]
    incr activity_lines
    continue
  }
  if {[string match "foreach *" $line]} {
    set rest [join [lrange $lines $line_number-1 end] \n]
    if {[info complete $rest] && [llength [lsearch -all -glob [lrange $lines $line_number-1 end] {set "::so::activity(*}]] == 0} {
      set block_start $line_number
      break
    }
  }
  unparsed $activity_file $line_number "not an activity line"
}
unset lines
stop_on_errors

foreach port {core_clk hclk} {
  if {![info exists activity($port)]} {
    fail "no activity for port $port in $activity_file"
  }
}

proc activity_of {pin} {
  if {![info exists ::activity($pin)]} {
    lappend ::errors "no activity for $pin in $::activity_file"
    return {0.0 0.0}
  }
  return $::activity($pin)
}

#------------------------------------------------------------------------------
# Sign-off totals
#------------------------------------------------------------------------------
set channel [open $summary_file]
set summary [read $channel]
close $channel
foreach key {power_mw internal_power_mw switching_power_mw leakage_power_mw macro_power_mw
    clock_power_mw sequential_power_mw combinational_power_mw} {
  if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $summary -> value] || ![regexp $number $value]} {
    fail "no $key in $summary_file"
  }
  set signoff($key) $value
}

#------------------------------------------------------------------------------
# Clock nets
#------------------------------------------------------------------------------
# Traced from the clock ports through buffers, inverters and clock gates, so
# the tree is known from its connections rather than from its names.
set queue {}
foreach port {core_clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port in the database"
  }
  lappend queue [$bterm getNet]
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net [lindex $queue $index]
  if {[info exists clock_net([$net getName])]} continue
  set clock_net([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[r2c_pass_input $inst] ne [[$iterm getMTerm] getName]} continue
    set clock_cell([string map {\\ {}} [$inst getName]]) 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

set typed_only 0
set traced_only 0
foreach net [$block getNets] {
  set typed [expr {[$net getSigType] eq "CLOCK"}]
  set traced [info exists clock_net([$net getName])]
  if {$typed && !$traced} { incr typed_only }
  if {$traced && !$typed} { incr traced_only }
}

#------------------------------------------------------------------------------
# Classes and units
#------------------------------------------------------------------------------
set sequential {^(DFF|SDF|DHL|DLL)}
set clocked_masters {}
proc has_clock_pin {master_name} {
  if {![dict exists $::clocked_masters $master_name]} {
    set clocked 0
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    dict set ::clocked_masters $master_name $clocked
  }
  return [dict get $::clocked_masters $master_name]
}

proc unit_of {name} {
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^_\d+_$} $name]} {
    return synthesis
  }
  set parts [split $name .]
  if {[llength $parts] == 1} {
    return layout
  }
  set unit [lindex $parts 0]
  if {[regexp {^g_\w+\[\d+\]$} $unit]} {
    append unit .[lindex $parts 1]
  }
  return $unit
}

set classes {sram flop clock hold comb physical}
foreach class $classes {
  set count($class) 0
  foreach part {0 1 2 3} {
    set sum($class,$part) 0.0
  }
}
set vt_classes {RVT LVT SLVT macro other}
foreach vt $vt_classes {
  set vt_count($vt) 0
  set vt_leakage($vt) 0.0
}
set flop_masters {}
set hold_on_clock 0
set clock_named_off_tree {}
set physical_power 0.0

foreach name [array names inst_of] {
  set master $master_of($name)
  lassign $row($name) internal switching leakage total
  if {[string match fakeram* $master]} {
    set class sram
  } elseif {[string match ICG* $master] || [info exists clock_cell($name)]} {
    set class clock
    if {[regexp {^hold\d+$} $name]} {
      incr hold_on_clock
    }
  } elseif {[regexp $sequential $master] || [has_clock_pin $master]} {
    set class flop
    dict incr flop_masters $master
  } elseif {[regexp {^hold\d+$} $name]} {
    set class hold
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    set class physical
    set physical_power [expr {$physical_power + abs($total)}]
  } else {
    set class comb
  }
  if {$class ne "clock" && [regexp {^(clkbuf|clkload|sram_clkbuf)} $name]} {
    lappend clock_named_off_tree $name
  }
  set class_of($name) $class
  incr count($class)
  foreach part {0 1 2 3} value [list $internal $switching $leakage $total] {
    set sum($class,$part) [expr {$sum($class,$part) + $value}]
  }

  if {$class eq "sram"} {
    set vt macro
  } elseif {$class eq "physical"} {
    continue
  } elseif {[string match *_SL $master]} {
    set vt SLVT
  } elseif {[string match *_L $master]} {
    set vt LVT
  } elseif {[string match *_R $master]} {
    set vt RVT
  } else {
    set vt other
  }
  incr vt_count($vt)
  set vt_leakage($vt) [expr {$vt_leakage($vt) + $leakage}]
}

foreach part {0 1 2 3} {
  set all($part) 0.0
  foreach class $classes {
    set all($part) [expr {$all($part) + $sum($class,$part)}]
  }
}

#------------------------------------------------------------------------------
# Endpoints reached
#------------------------------------------------------------------------------
# A cell that synthesis or the layout flow named has no unit in its name. It
# is traced forward to the endpoints it reaches (flops and SRAM input pins
# that have a unit, and output ports) through every cell that is not one.
# Each cell keeps its endpoints as one bit each of an integer, so that an
# endpoint reached by many paths is counted once.
set port_units {row_* u_ingest col_* u_drain ahb_* u_ahb}
set other_ports {}
proc port_unit {port} {
  foreach {pattern unit} $::port_units {
    if {[string match $pattern $port]} {
      return $unit
    }
  }
  dict incr ::other_ports [regsub {\[\d+\]$} $port {}]
  return ports
}

set endpoints {}
set passing {}
foreach name [array names inst_of] {
  set name_of($inst_of($name)) $name
  if {$class_of($name) eq "physical"} continue
  set unit [unit_of $name]
  if {$class_of($name) eq "flop" && $unit ni {synthesis layout}} {
    set endpoint_unit($name) $unit
    lappend endpoints [list $unit $name]
  } elseif {$class_of($name) eq "sram" && $unit ni {synthesis layout}} {
    set endpoint_unit($name) $unit
    foreach iterm [$inst_of($name) getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend endpoints [list $unit $name/[[$iterm getMTerm] getName]]
      }
    }
  } else {
    lappend passing $name
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend endpoints [list [port_unit [$bterm getName]] "port [$bterm getName]"]
  }
}

# Numbered unit by unit, so that each unit holds one range of bits.
set index 0
foreach endpoint [lsort -index 0 $endpoints] {
  lassign $endpoint unit key
  set bit($key) $index
  if {![info exists first_bit($unit)]} {
    set first_bit($unit) $index
  }
  set end_bit($unit) [incr index]
}
set width 64
while {$width < $index} {
  set width [expr {2 * $width}]
}
set all_ones [expr {(1 << $width) - 1}]
for {set field 1} {$field < $width} {incr field $field} {
  set ones_mask($field) [expr {$all_ones / ((1 << $field) + 1)}]
}

proc ones {value} {
  set value [expr {$value - (($value >> 1) & $::ones_mask(1))}]
  set value [expr {($value & $::ones_mask(2)) + (($value >> 2) & $::ones_mask(2))}]
  set value [expr {($value + ($value >> 4)) & $::ones_mask(4)}]
  for {set field 8} {$field < $::width} {incr field $field} {
    set value [expr {($value & $::ones_mask($field)) + (($value >> $field) & $::ones_mask($field))}]
  }
  return $value
}

foreach name $passing {
  set reach($name) 0
  set reach_units($name) {}
  set waiting($name) 0
  foreach output [$inst_of($name) getITerms] {
    if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_name $name_of([$load getInst])
      if {![info exists endpoint_unit($load_name)]} {
        lappend feeds($load_name) $name
        incr waiting($name)
        continue
      }
      if {$class_of($load_name) eq "sram"} {
        set key $load_name/[[$load getMTerm] getName]
      } else {
        set key $load_name
      }
      set reach($name) [expr {$reach($name) | (1 << $bit($key))}]
      dict set reach_units($name) $endpoint_unit($load_name) 1
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      set port [$bterm getName]
      set reach($name) [expr {$reach($name) | (1 << $bit(port\ $port))}]
      dict set reach_units($name) [port_unit $port] 1
    }
  }
}

# Cells are done from the endpoints back, each once all of its loads are.
# The endpoints of a cell that reaches several units are counted per unit
# as soon as they are complete, and the bits are then dropped.
set ready [lmap name $passing {
  if {$waiting($name)} continue
  set name
}]
for {set index 0} {$index < [llength $ready]} {incr index} {
  set name [lindex $ready $index]
  set reached($name) {}
  if {[dict size $reach_units($name)] == 1} {
    dict set reached($name) [lindex [dict keys $reach_units($name)] 0] 1
  } elseif {[dict size $reach_units($name)] > 1 && [unit_of $name] in {synthesis layout}} {
    foreach unit [dict keys $reach_units($name)] {
      set range [expr {($reach($name) >> $first_bit($unit)) & ((1 << ($end_bit($unit) - $first_bit($unit))) - 1)}]
      dict set reached($name) $unit [ones $range]
    }
  }
  if {[info exists feeds($name)]} {
    foreach driver $feeds($name) {
      set reach($driver) [expr {$reach($driver) | $reach($name)}]
      set reach_units($driver) [dict merge $reach_units($driver) $reach_units($name)]
      if {[incr waiting($driver) -1] == 0} {
        lappend ready $driver
      }
    }
  }
  unset reach($name)
}
unset feeds

#------------------------------------------------------------------------------
# Power by unit
#------------------------------------------------------------------------------
# A cell with a unit in its name keeps it. Any other cell is split over the
# units it reaches in proportion to the endpoints it reaches in each, and is
# counted as a cell of the unit with the most.
set units {}
proc add_to_unit {unit class power cells traced} {
  if {![info exists ::unit_count($unit)]} {
    lappend ::units $unit
    set ::unit_count($unit) 0
    set ::unit_total($unit) 0.0
    set ::unit_traced($unit) 0.0
    foreach each $::classes {
      set ::unit_sum($unit,$each) 0.0
    }
  }
  incr ::unit_count($unit) $cells
  set ::unit_total($unit) [expr {$::unit_total($unit) + $power}]
  set ::unit_sum($unit,$class) [expr {$::unit_sum($unit,$class) + $power}]
  if {$traced} {
    set ::unit_traced($unit) [expr {$::unit_traced($unit) + $power}]
  }
}

set origins {synthesis layout}
foreach origin $origins {
  foreach figure {cells power one several split} {
    set origin_sum($origin,$figure) 0
  }
}
# LVT cells and their leakage by unit, split as the power is
proc add_lvt {unit cells leakage} {
  if {![info exists ::lvt_count($unit)]} {
    set ::lvt_count($unit) 0
    set ::lvt_leakage($unit) 0.0
  }
  incr ::lvt_count($unit) $cells
  set ::lvt_leakage($unit) [expr {$::lvt_leakage($unit) + $leakage}]
}

foreach name [array names inst_of] {
  set class $class_of($name)
  set power [lindex $row($name) 3]
  set lvt [expr {$class ni {physical sram} && [string match *_L $master_of($name)]}]
  set leakage [lindex $row($name) 2]
  set unit [expr {$class eq "physical" ? "physical" : [unit_of $name]}]
  if {$unit ni $origins} {
    add_to_unit $unit $class $power 1 0
    if {$lvt} {
      add_lvt $unit 1 $leakage
    }
    continue
  }
  incr origin_sum($unit,cells)
  set origin_sum($unit,power) [expr {$origin_sum($unit,power) + $power}]
  if {$waiting($name)} {
    add_to_unit loop $class $power 1 1
    if {$lvt} {
      add_lvt loop 1 $leakage
    }
    continue
  }
  if {[dict size $reached($name)] == 0} {
    add_to_unit unreached $class $power 1 1
    if {$lvt} {
      add_lvt unreached 1 $leakage
    }
    continue
  }
  set endpoint_count [tcl::mathop::+ {*}[dict values $reached($name)]]
  set counted ""
  foreach {each reached_count} [lsort -stride 2 -index 0 $reached($name)] {
    if {$counted eq "" || $reached_count > [dict get $reached($name) $counted]} {
      set counted $each
    }
  }
  dict for {each reached_count} $reached($name) {
    add_to_unit $each $class [expr {$power * $reached_count / double($endpoint_count)}] [expr {$each eq $counted}] 1
    if {$lvt} {
      add_lvt $each [expr {$each eq $counted}] [expr {$leakage * $reached_count / double($endpoint_count)}]
    }
  }
  if {[dict size $reached($name)] == 1} {
    incr origin_sum($unit,one)
  } else {
    incr origin_sum($unit,several)
    set origin_sum($unit,split) [expr {$origin_sum($unit,split) + $power}]
  }
}

set unit_cells 0
set unit_logic 0.0
foreach unit $units {
  incr unit_cells $unit_count($unit)
  set unit_logic [expr {$unit_logic + $unit_total($unit) - $unit_sum($unit,sram)}]
}
set logic [expr {$all(3) - $sum(sram,3)}]
if {$unit_cells != [array size inst_of]} {
  fail "the unit rows hold $unit_cells cells, the database [array size inst_of]"
}
# Only float rounding is allowed for, because the share of a cell that
# reaches several units can be a few pW.
if {abs($unit_logic - $logic) > 1e-12 * $logic} {
  fail [format "the unit rows sum to %.6f mW of logic, the table less its SRAM rows is %.6f mW (%.1e mW apart)" \
    [expr {1000.0 * $unit_logic}] [expr {1000.0 * $logic}] [expr {1000.0 * ($unit_logic - $logic)}]]
}

#------------------------------------------------------------------------------
# Flops behind clock gates
#------------------------------------------------------------------------------
# The gate or port that drives a clock net, through buffers and inverters,
# kept per net because a leaf net clocks many flops.
proc source_of {net depth} {
  set key [$net getName]
  if {[info exists ::source_memo($key)]} {
    return $::source_memo($key)
  }
  set result ""
  set driver [r2c_driver $net]
  if {$driver ne "NULL" && $depth < 64} {
    if {[string match *dbBTerm* $driver]} {
      set result "port [$driver getName]"
    } else {
      set inst [$driver getInst]
      set input [r2c_pass_input $inst]
      if {$input eq "CLK"} {
        set result "gate [string map {\\ {}} [$inst getName]]"
      } elseif {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
        set result [source_of [[$inst findITerm $input] getNet] [expr {$depth + 1}]]
      }
    }
  }
  set ::source_memo($key) $result
  return $result
}

set gates [lsort -dictionary [lmap name [array names inst_of] {
  if {![string match ICG* $master_of($name)]} continue
  set name
}]]
foreach gate $gates {
  set gate_flops($gate) 0
}
set flop_units {}
set from_port {core_clk 0 hclk 0}
set untraced {}
set disagree 0
foreach name [array names inst_of] {
  if {$class_of($name) ne "flop"} continue
  set unit [unit_of $name]
  if {![info exists flop_count($unit)]} {
    lappend flop_units $unit
    set flop_count($unit) 0
    set gated_count($unit) 0
    set untraced_count($unit) 0
  }
  incr flop_count($unit)
  set clock_pin [$inst_of($name) findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    lappend untraced $name
    incr untraced_count($unit)
    continue
  }
  set net [$clock_pin getNet]
  set key [$net getName]
  if {![info exists gated_memo($key)]} {
    set gated_memo($key) [r2c_gated $clock_pin]
    set root_memo($key) [r2c_clock_root $clock_pin]
  }
  set source [source_of $net 0]
  if {$gated_memo($key) != [string match "gate *" $source]} {
    incr disagree
  }
  if {$gated_memo($key)} {
    incr gated_count($unit)
    if {[string match "gate *" $source]} {
      incr gate_flops([lindex $source 1])
    }
  } elseif {$root_memo($key) in {core_clk hclk}} {
    dict incr from_port $root_memo($key)
  } else {
    lappend untraced $name
    incr untraced_count($unit)
  }
}

#------------------------------------------------------------------------------
# Report helpers
#------------------------------------------------------------------------------
set report {}
proc say {args} {
  lappend ::report {*}$args
}

# Prose wrapped at 76 columns, then a blank line.
proc paragraph {text} {
  set line ""
  foreach word [split [regsub -all {\s+} [string trim $text] " "] " "] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      say $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  say $line ""
}

# Text table: the first row is the header, and numbers are right-aligned.
proc table {rows {left {0}}} {
  set widths {}
  foreach row $rows {
    for {set column 0} {$column < [llength $row]} {incr column} {
      set length [string length [lindex $row $column]]
      if {$column >= [llength $widths]} {
        lappend widths $length
      } elseif {$length > [lindex $widths $column]} {
        lset widths $column $length
      }
    }
  }
  set lines {}
  foreach row $rows {
    set line ""
    for {set column 0} {$column < [llength $row]} {incr column} {
      set width [lindex $widths $column]
      if {$column in $left} {
        set width -$width
      }
      append line [format "%*s  " $width [lindex $row $column]]
    }
    lappend lines [string trimright $line]
    if {[llength $lines] == 1} {
      lappend lines [string repeat - [expr {[tcl::mathop::+ {*}$widths] + 2 * [llength $widths] - 2}]]
    }
  }
  say {*}$lines ""
}

proc mw {watts} {
  return [format %.2f [expr {1000.0 * $watts}]]
}
proc percent {part whole} {
  if {$whole == 0} {
    return "-"
  }
  return [format %.1f%% [expr {100.0 * $part / $whole}]]
}

#------------------------------------------------------------------------------
# Totals against sign-off
#------------------------------------------------------------------------------
set table_mw [expr {1000.0 * $all(3)}]
set sram_mw  [expr {1000.0 * $sum(sram,3)}]
foreach part {0 1 2} key {internal_power_mw switching_power_mw leakage_power_mw} {
  if {abs(1000.0 * $all($part) - $signoff($key)) > 1e-6} {
    fail [format "the table sums to %.6f mW, %s is %.6f mW" [expr {1000.0 * $all($part)}] $key $signoff($key)]
  }
}
set cells_signoff [expr {$signoff(power_mw) - $signoff(macro_power_mw)}]
if {abs($table_mw - $sram_mw - $cells_signoff) > 1e-6} {
  fail [format "cells other than SRAMs sum to %.6f mW, power_mw less macro_power_mw is %.6f mW" \
    [expr {$table_mw - $sram_mw}] $cells_signoff]
}

# Sign-off adds an estimate per macro type on top of the SRAM rows. The
# limits file holds that estimate, and may have changed since the run.
set limits_name [expr {[info exists ::env(R2C_LIMITS)] ? $::env(R2C_LIMITS) : "signoff/r2c.limits.toml"}]
set limits_file $root/$limits_name
set estimate ""
if {[file isfile $limits_file]} {
  set macro_mw {}
  set section ""
  set line_number 0
  foreach line [read_lines $limits_file] {
    incr line_number
    if {[regexp {^\s*\[(.*)\]} $line -> section]} continue
    if {$section ne "power.macro_mw" || [regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^\s*(\w+)\s*=\s*(\S+)\s*(#.*)?$} $line -> macro value] || ![regexp $number $value]} {
      unparsed $limits_file $line_number "not a macro estimate"
      continue
    }
    dict set macro_mw $macro $value
  }
  stop_on_errors
  set estimate 0.0
  foreach name [array names inst_of] {
    if {$class_of($name) eq "sram" && [dict exists $macro_mw $master_of($name)]} {
      set estimate [expr {$estimate + [dict get $macro_mw $master_of($name)]}]
    }
  }
}

say "r2c power breakdown" ""
say "Layout    $::env(R2C_ODB)"
say "Sign-off  $::env(R2C_POWER_DIR)"
say "Read      power/instances.tsv, $rows rows"
if {$block_start} {
  say "          activity/activity.tcl, $activity_lines values (command block" \
      "          from line $block_start to the end skipped)"
} else {
  say "          activity/activity.tcl, $activity_lines values"
}
say "          report.json, power figures"
if {$estimate ne ""} {
  say "          $limits_name, power.macro_mw"
}
say ""
paragraph "Power is sign-off's, at the TT corner with its reference workload, in
  mW. Shares are of the table total unless stated otherwise."

#------------------------------------------------------------------------------
# Total
#------------------------------------------------------------------------------
say "1. Total" ""
paragraph "The table total is compared with the figures of the sign-off summary."
set total_rows [list [list Figure mW Source]]
lappend total_rows [list "Table total" [format %.3f $table_mw] instances.tsv]
lappend total_rows [list "Internal+switching+leakage" \
  [format %.3f [expr {$signoff(internal_power_mw) + $signoff(switching_power_mw) + $signoff(leakage_power_mw)}]] report.json]
lappend total_rows [list "power_mw" [format %.3f $signoff(power_mw)] report.json]
lappend total_rows [list "  less macro_power_mw" [format %.3f $cells_signoff] report.json]
lappend total_rows [list "  table less SRAM rows" [format %.3f [expr {$table_mw - $sram_mw}]] instances.tsv]
lappend total_rows [list "macro_power_mw" [format %.3f $signoff(macro_power_mw)] report.json]
lappend total_rows [list "  SRAM rows" [format %.3f $sram_mw] instances.tsv]
lappend total_rows [list "  added by sign-off" [format %.3f [expr {$signoff(macro_power_mw) - $sram_mw}]] difference]
if {$estimate ne ""} {
  lappend total_rows [list "power.macro_mw estimates" [format %.3f $estimate] "limits, today"]
} else {
  lappend total_rows [list "power.macro_mw estimates" - "not read"]
}
table $total_rows {0 2}
paragraph "The table equals sign-off's internal, switching and leakage sums, and
  its cells other than SRAMs equal power_mw less macro_power_mw. power_mw is
  not the table total, because sign-off's macro figure holds a fixed estimate
  per macro (power.macro_mw) on top of the SRAM rows. That estimate is in no
  table below."

#------------------------------------------------------------------------------
# By class
#------------------------------------------------------------------------------
say "2. By class" ""
paragraph "Each instance is counted in exactly one class."
set names {sram SRAMs flop Flops clock "Clock tree" hold "Hold buffers" comb Combinational physical "Fill, tap, decap"}
set class_rows [list [list Class Cells Internal Switching Leakage Total Share]]
foreach class $classes {
  lappend class_rows [list [dict get $names $class] $count($class) [mw $sum($class,0)] [mw $sum($class,1)] \
    [mw $sum($class,2)] [mw $sum($class,3)] [percent $sum($class,3) $all(3)]]
}
lappend class_rows [list Total [array size inst_of] [mw $all(0)] [mw $all(1)] [mw $all(2)] [mw $all(3)] 100.0%]
table $class_rows

set clock_kinds {}
foreach name [array names inst_of] {
  if {$class_of($name) eq "clock"} {
    regexp {^([A-Z]+)} $master_of($name) -> kind
    dict incr clock_kinds $kind
  }
}
proc counts {pairs} {
  return [join [lmap {name count} [lsort -stride 2 $pairs] {set pair "$name $count"}] ", "]
}
paragraph "Flops are the DFF, SDF, DHL and DLL cells and any other cell with a
  clock pin ([counts $flop_masters])."
paragraph "The clock tree is every ICG cell and every buffer or inverter that
  passes core_clk or hclk, traced from the ports ([counts $clock_kinds]). The
  traced tree has [array size clock_net] nets. $typed_only CLOCK nets of the
  database are off it, and $traced_only of its nets are not CLOCK nets.
  [llength $clock_named_off_tree] cells named clkbuf, clkload or sram_clkbuf are
  off it."
paragraph "Hold buffers are the cells named hold<N>. $hold_on_clock of them are
  on the clock tree. Combinational holds the rest, including tie cells and the
  layout flow's repair and port buffers."
paragraph [format "Fill, tap and decap cells draw %.3g W in all." $physical_power]

paragraph "Sign-off splits its power by class as well. Its figures are set
  against the classes here in the table below."
set split_rows [list [list "Sign-off figure" Sign-off Here Classes]]
foreach key {clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} \
    classes_in {clock flop {comb hold} sram} label {"clock tree" flops "combinational, hold" SRAMs} {
  set here 0.0
  foreach class $classes_in {
    set here [expr {$here + $sum($class,3)}]
  }
  lappend split_rows [list $key [format %.3f $signoff($key)] [format %.3f [expr {1000.0 * $here}]] $label]
}
table $split_rows {0 3}
paragraph "The macro figures differ by the power.macro_mw estimate of section 1."

#------------------------------------------------------------------------------
# By unit
#------------------------------------------------------------------------------
say "3. By unit" ""
paragraph "Units are the first level of the instance name (two levels for the
  walkers). Flops, SRAMs, clock gates and the other cells named in a unit stay
  in it. Synthesis left its gates with flat names (_<N>_), and the layout flow
  named its own cells (clock tree, repair, hold, port and scan_en buffers).
  Each of these is traced forward through every other cell to the endpoints
  it reaches: flops, SRAM input pins and output ports. A clock gate is passed
  through to the flops it clocks. The cell's power is split over the units of
  its endpoints in proportion to the number reached in each, so a clock tree
  buffer goes to the units of the sinks below it. Traced is the power that a row takes from traced cells, and Logic is the
  power without the SRAM rows, with shares of the logic total."
set ports_label [expr {[dict size $other_ports] ? [join [dict keys $other_ports] ", "] : "none"}]
paragraph "Output ports count as endpoints of their interface's unit: row_* of
  u_ingest, col_* of u_drain and ahb_* of u_ahb. The rows below the units hold
  the power that has no unit: shares that reach other output ports
  ($ports_label), cells that reach no endpoint, cells in or behind a
  combinational loop, the spare cells (spare_*), and fill, tap and decap."
set walkers [lsort -dictionary [lsearch -all -inline -glob $units {g_walker*}]]
set reasons {ports unreached loop spare physical}
set order [list u_ingest u_rowbuf walkers {*}$walkers u_walk_ctrl u_colbuild u_colbuf u_drain u_schema u_ahb reset]
foreach unit [lsort $units] {
  if {$unit ni $order && $unit ni [list u_core_reset u_ahb_reset {*}$reasons]} {
    lappend order $unit
  }
}
lappend order {*}$reasons
set groups [dict create walkers $walkers reset {u_core_reset u_ahb_reset}]
set labels {
  walkers   "Walkers"
  reset     "Reset synchronizers"
  ports     "Other output ports"
  unreached "No endpoint"
  loop      "In or behind a loop"
  spare     "Spare cells"
  physical  "Fill, tap and decap"
}
set unit_rows [list [list Unit Cells Logic Share Flops Clock Comb Hold Traced SRAM]]
foreach unit $order {
  set members [expr {[dict exists $groups $unit] ? [dict get $groups $unit] : [list $unit]}]
  set cells 0
  set total 0.0
  set from_traced 0.0
  foreach class $classes {
    set share_of($class) 0.0
  }
  foreach member $members {
    if {![info exists unit_count($member)]} continue
    incr cells $unit_count($member)
    set total [expr {$total + $unit_total($member)}]
    set from_traced [expr {$from_traced + $unit_traced($member)}]
    foreach class $classes {
      set share_of($class) [expr {$share_of($class) + $unit_sum($member,$class)}]
    }
  }
  set label [expr {[dict exists $labels $unit] ? [dict get $labels $unit] : $unit}]
  if {$unit in $walkers} {
    set label "  $unit"
  }
  set unit_logic_mw [expr {$total - $share_of(sram)}]
  lappend unit_rows [list $label $cells [mw $unit_logic_mw] [percent $unit_logic_mw $logic] [mw $share_of(flop)] \
    [mw $share_of(clock)] [mw $share_of(comb)] [mw $share_of(hold)] [mw $from_traced] [mw $share_of(sram)]]
}
set traced_power [expr {$origin_sum(synthesis,power) + $origin_sum(layout,power)}]
lappend unit_rows [list Total [array size inst_of] [mw $logic] 100.0% [mw $sum(flop,3)] [mw $sum(clock,3)] \
  [mw $sum(comb,3)] [mw $sum(hold,3)] [mw $traced_power] [mw $sum(sram,3)]]
table $unit_rows
paragraph [format "The four walker rows are part of the walkers row and are counted
  once in the total. The reset synchronizers are u_core_reset and u_ahb_reset.
  A traced cell is counted in the row where it reaches the most endpoints.
  The rows sum to %.3f mW of logic and %d cells, and the table less its SRAM
  rows is %.3f mW of %d cells, a difference of %.1e mW." [expr {1000.0 * $unit_logic}] \
  $unit_cells [expr {1000.0 * $logic}] [array size inst_of] [expr {1000.0 * ($unit_logic - $logic)}]]

paragraph "The traced cells are counted below by the number of rows they reach.
  Split is the power of the cells that reach more than one."
set traced_rows [list [list Origin Cells Power "One row" Several Split]]
foreach origin $origins label {"Flat synthesis names" "Layout flow cells"} {
  lappend traced_rows [list $label $origin_sum($origin,cells) [mw $origin_sum($origin,power)] $origin_sum($origin,one) \
    $origin_sum($origin,several) [mw $origin_sum($origin,split)]]
}
table $traced_rows {0}
if {[info exists unit_count(loop)] || [info exists unit_count(unreached)]} {
  set unplaced {}
  foreach name [lsort [array names inst_of]] {
    if {[unit_of $name] ni $origins || $class_of($name) eq "physical"} continue
    if {$waiting($name) || [dict size $reached($name)] == 0} {
      lappend unplaced $name
    }
  }
  set more [expr {[llength $unplaced] > 5 ? " and [expr {[llength $unplaced] - 5}] more" : ""}]
  paragraph "Cells without an endpoint: [join [lrange $unplaced 0 4] {, }]$more."
}

#------------------------------------------------------------------------------
# By type and threshold voltage
#------------------------------------------------------------------------------
say "4. By type" ""
paragraph "The table splits each instance's power into three parts."
set type_rows [list [list Type Power Share]]
foreach part {0 1 2} label {Internal Switching Leakage} {
  lappend type_rows [list $label [mw $all($part)] [percent $all($part) $all(3)]]
}
lappend type_rows [list Total [mw $all(3)] 100.0%]
table $type_rows

paragraph "Leakage is split by threshold voltage below, with shares of the
  leakage total. SLVT is limited to 0 cells. Fill, tap and decap cells are
  left out."
set vt_rows [list [list Vt Cells Leakage Share]]
foreach vt $vt_classes label {"RVT (_R)" "LVT (_L)" "SLVT (_SL)" "SRAM macros" "Other"} {
  lappend vt_rows [list $label $vt_count($vt) [format %.3f [expr {1000.0 * $vt_leakage($vt)}]] \
    [percent $vt_leakage($vt) $all(2)]]
}
table $vt_rows

paragraph "The LVT cells are counted below by unit, as the power is in section 3:
  a traced cell's leakage is split over the units it reaches, and the cell
  is counted where it reaches the most endpoints."
set lvt_rows [list [list Unit "LVT cells" "Leakage uW"]]
set lvt_cells_sum 0
set lvt_leakage_sum 0.0
foreach unit [lsort -dictionary [array names lvt_count]] {
  lappend lvt_rows [list $unit $lvt_count($unit) [format %.2f [expr {1e6 * $lvt_leakage($unit)}]]]
  incr lvt_cells_sum $lvt_count($unit)
  set lvt_leakage_sum [expr {$lvt_leakage_sum + $lvt_leakage($unit)}]
}
lappend lvt_rows [list Total $lvt_cells_sum [format %.2f [expr {1e6 * $lvt_leakage_sum}]]]
table $lvt_rows {0}
if {$lvt_cells_sum != $vt_count(LVT) || abs($lvt_leakage_sum - $vt_leakage(LVT)) > 1e-9 * max($vt_leakage(LVT), 1e-12)} {
  fail [format "the LVT rows by unit hold %d cells and %.6g W, the Vt table %d cells and %.6g W" \
    $lvt_cells_sum $lvt_leakage_sum $vt_count(LVT) $vt_leakage(LVT)]
}

#------------------------------------------------------------------------------
# SRAMs
#------------------------------------------------------------------------------
lassign $activity(core_clk) core_density
set srams [lsort -dictionary [lmap name [array names inst_of] {
  if {$class_of($name) ne "sram"} continue
  set name
}]]
say "5. SRAMs" ""
paragraph "Enabled is the share of workload time with ce_in high. Clocked is the
  transition density of clk over that of the core_clk port. Power is the
  macro's row of the table. [llength $srams] macros are placed."
set sram_rows [list [list Macro Master Enabled Clocked Power]]
foreach name $srams {
  lassign [activity_of $name.ce_in] - enable_duty
  lassign [activity_of $name.clk] clock_density
  lappend sram_rows [list [regsub {\.u_sram\.u_macro$} $name {}] $master_of($name) [percent $enable_duty 1] \
    [percent $clock_density $core_density] [mw [lindex $row($name) 3]]]
}
stop_on_errors
table $sram_rows {0 1}
paragraph "Macros are named without their .u_sram.u_macro cell."

#------------------------------------------------------------------------------
# Clock gates
#------------------------------------------------------------------------------
say "6. Clock gates" ""
paragraph "Enabled is the transition density of GCLK over that of CLK, and ENA the
  share of workload time with ENA high. Flops counts the flops clocked from
  GCLK through buffers and inverters. Power is the gate cell's own, in uW."
set gate_rows [list [list Gate Enabled ENA Flops uW]]
set gate_flop_sum 0
foreach gate $gates {
  lassign [activity_of $gate.CLK] clock_density
  lassign [activity_of $gate.GCLK] gated_density
  lassign [activity_of $gate.ENA] - enable_duty
  lappend gate_rows [list [regsub {\.u_icg$} $gate {}] [percent $gated_density $clock_density] \
    [percent $enable_duty 1] $gate_flops($gate) [format %.1f [expr {1e6 * [lindex $row($gate) 3]}]]]
  incr gate_flop_sum $gate_flops($gate)
}
stop_on_errors
table $gate_rows
paragraph "Gates are named without their .u_icg cell. The [llength $gates] gates
  clock $gate_flop_sum flops. core_clk clocks [dict get $from_port core_clk] flops
  and hclk [dict get $from_port hclk] without a gate."

#------------------------------------------------------------------------------
# Gated flops by unit
#------------------------------------------------------------------------------
say "7. Gated flops by unit" ""
paragraph "Each flop's clock is traced back through buffers and inverters to a
  clock gate (gated) or to the core_clk or hclk port (ungated)."
set flop_rows [list [list Unit Flops Gated Ungated Untraced Share]]
set flop_order {}
foreach unit [concat $order [lsort $flop_units]] {
  if {$unit in $flop_units && $unit ni $flop_order} {
    lappend flop_order $unit
  }
}
set flops 0
set gated 0
foreach unit $flop_order {
  set ungated [expr {$flop_count($unit) - $gated_count($unit) - $untraced_count($unit)}]
  set label [expr {[dict exists $labels $unit] ? [dict get $labels $unit] : $unit}]
  lappend flop_rows [list $label $flop_count($unit) $gated_count($unit) $ungated $untraced_count($unit) \
    [percent $gated_count($unit) $flop_count($unit)]]
  incr flops $flop_count($unit)
  incr gated $gated_count($unit)
}
lappend flop_rows [list Total $flops $gated [expr {$flops - $gated - [llength $untraced]}] [llength $untraced] \
  [percent $gated $flops]]
table $flop_rows
paragraph "r2c_gated and the traced gate of each flop disagree on $disagree flops."
if {[llength $untraced]} {
  paragraph "Untraced flops: [join [lrange [lsort $untraced] 0 4] {, }]."
}

#------------------------------------------------------------------------------
# Output
#------------------------------------------------------------------------------
set channel [open $::env(R2C_REPORT) w]
puts $channel [join [lrange $report 0 end-1] \n]
close $channel
foreach line [lrange $report 0 end-1] {
  puts "power_breakdown: $line"
}
if {[llength $untraced] || $disagree} {
  fail "[llength $untraced] flops untraced, $disagree disagree on gating"
}

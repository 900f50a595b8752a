#==============================================================================
# check_spares.tcl : spare clusters and metal revision pairs
#==============================================================================
# R2C_ODB=DB [R2C_CASE=bad.tcl] [R2C_USED_SPARES=list], run by make
# spares-check (in the place-and-route tool). R2C_CASE names a script that
# edits the design first (a bad case). R2C_USED_SPARES names the spare cells
# that a metal-only change connects, one a line, # for comments; each of
# them must be off its ties and drive a load, and every other spare stays
# tied as placed.

source flow/spare_plan.tcl
source flow/scan_common.tcl

read_db $::env(R2C_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {[info exists ::env(R2C_CASE)]} {
  source $::env(R2C_CASE)
}

set faults {}
proc um {value} { return [expr {double($value) / $::units}] }
set ::units $units

# Used spares
set used_list [info exists ::env(R2C_USED_SPARES)]
set used {}
if {$used_list} {
  if {[catch {open $::env(R2C_USED_SPARES) r} channel]} {
    lappend faults "no used-spares list: $channel"
  } else {
    foreach line [split [read $channel] \n] {
      set line [string trim $line]
      if {$line ne "" && ![string match #* $line]} {
        dict set used $line 0
      }
    }
    close $channel
  }
}

#------------------------------------------------------------------------------
# Spare cells by cluster
#------------------------------------------------------------------------------
# A spare is named prefix, cluster, underscore; every instance and net with
# the prefix must belong to a planned cluster.
set planned {}
foreach cluster $spare_clusters {
  lassign $cluster name x y kind
  dict set planned $name [dict create x $x y $y kind $kind]
}
set found {}
set spare_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} continue
  if {![regexp "^${spare_prefix}(\[a-z0-9\]+)_" $name -> cluster] || ![dict exists $planned $cluster]} {
    lappend faults "spare $name: in no planned cluster"
    continue
  }
  dict lappend found $cluster $inst
  lappend spare_insts $inst
  if {[dict exists $used $name]} {
    dict set used $name 1
  }
}
dict for {name seen} $used {
  if {!$seen} {
    lappend faults "listed spare $name: not in the design"
  }
}
foreach net [$block getNets] {
  if {![string match $spare_prefix* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![string match $spare_prefix* [[$iterm getInst] getName]]} {
      lappend faults "net [$net getName]: reaches [[$iterm getInst] getName], not a spare"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend faults "net [$net getName]: reaches a port"
  }
}

#------------------------------------------------------------------------------
# Contents, place and hook-up of each cluster
#------------------------------------------------------------------------------
# A cluster's place is the centre of the box around its cells, which must lie
# within 3 um of the planned centre.
set centres {}
set used_in {}
set left {}
set gates 0
set flops 0
set ties 0
set spare_area 0.0
foreach cluster $spare_clusters {
  lassign $cluster name plan_x plan_y kind
  set insts [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]
  set counts {}
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach inst $insts {
    set master [$inst getMaster]
    set master_name [$master getName]
    dict incr counts $master_name
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "spare [$inst getName]: [$inst getPlacementStatus], planned FIXED"
    }
    if {[string match *_SL $master_name]} {
      lappend faults "spare [$inst getName]: SLVT"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]

    # inputs on tie-low cells of the cluster, clocks on core_clk, outputs
    # open; a used spare's inputs off the ties and its output loaded
    set in_use [dict exists $used [$inst getName]]
    if {$in_use} {
      dict lappend used_in $name [string range [$inst getName] [string length ${spare_prefix}${name}_] end]
      if {[string match TIELO* $master_name]} {
        lappend faults "spare [$inst getName]: listed as used, but a tie cell"
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$in_use && $pin ne "CLK"} {
        if {$net eq "NULL"} {
          lappend faults "spare [$inst getName]/$pin: listed as used, but open"
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
          if {[llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
            lappend faults "spare [$inst getName]/$pin: listed as used, but drives nothing"
          }
        } else {
          set driver [r2c_driver $net]
          if {$driver eq "NULL"} {
            lappend faults "spare [$inst getName]/$pin: listed as used, but undriven"
          } elseif {![string match *dbBTerm* $driver] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            lappend faults "spare [$inst getName]/$pin: listed as used, but still tied low"
          }
        }
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match TIELO* $master_name]} {
          if {$net eq "NULL" || ![string match ${spare_prefix}${name}_* [$net getName]]} {
            lappend faults "spare [$inst getName]: tie output not on a tie net of its cluster"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend faults "spare [$inst getName]/$pin: drives [$net getName]"
        }
      } elseif {$pin eq "CLK"} {
        if {$net eq "NULL" || [r2c_clock_root $iterm] ne "core_clk"} {
          lappend faults "spare [$inst getName]: clock not from core_clk"
        }
      } else {
        set driver [expr {$net eq "NULL" ? "NULL" : [r2c_driver $net]}]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver] ||
            ![string match TIELO* [[[$driver getInst] getMaster] getName]] ||
            ![string match ${spare_prefix}${name}_* [[$driver getInst] getName]]} {
          lappend faults "spare [$inst getName]/$pin: not tied low in its cluster"
        }
      }
    }
    if {[string match TIELO* $master_name]} {
      incr ties
    } elseif {[string match DFF* $master_name]} {
      incr flops
      dict incr left $name [expr {!$in_use}]
    } else {
      incr gates
      dict incr left $name [expr {!$in_use}]
    }
  }

  set wanted [dict get $spare_kinds $kind]
  foreach {master_name count} $wanted {
    set have [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
    if {$have != $count} {
      lappend faults "cluster $name: $have $master_name, planned $count"
    }
  }
  dict for {master_name count} $counts {
    if {![dict exists $wanted $master_name] && ![string match TIELO* $master_name]} {
      lappend faults "cluster $name: $count $master_name, not planned"
    }
  }
  if {![llength $insts]} {
    lappend faults "cluster $name: no cells"
    continue
  }
  set centre_x [um [expr {($x0 + $x1) / 2.0}]]
  set centre_y [um [expr {($y0 + $y1) / 2.0}]]
  set offset [expr {hypot($centre_x - $plan_x, $centre_y - $plan_y)}]
  if {$offset > 3.0} {
    lappend faults [format "cluster %s: centre (%.1f, %.1f) is %.1f um from its planned place (%.1f, %.1f)" \
      $name $centre_x $centre_y $offset $plan_x $plan_y]
  }
  dict set centres $name [list $centre_x $centre_y [um $x0] [um $y0] [um $x1] [um $y1]]
}

#------------------------------------------------------------------------------
# Clusters off the macros' pin edges
#------------------------------------------------------------------------------
# The pin edge is west in R0 and MX, east in MY and R180; the strip in front
# of it, 6 um deep past the macro, is kept for the macro's own buffers.
set pin_strip 6.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set strip [list [um [$box xMax]] [um [$box yMin]] [expr {[um [$box xMax]] + $pin_strip}] [um [$box yMax]]]
  } else {
    set strip [list [expr {[um [$box xMin]] - $pin_strip}] [um [$box yMin]] [um [$box xMin]] [um [$box yMax]]]
  }
  lassign $strip sx0 sy0 sx1 sy1
  dict for {name centre} $centres {
    lassign $centre cx cy bx0 by0 bx1 by1
    if {$bx0 < $sx1 && $sx0 < $bx1 && $by0 < $sy1 && $sy0 < $by1} {
      lappend faults "cluster $name: in front of the pin edge of [$inst getName]"
    }
  }
}

#------------------------------------------------------------------------------
# Reach: every placed logic cell near a cluster
#------------------------------------------------------------------------------
# Distance from the centre of the cell to the centre of the nearest cluster,
# straight line. Macros, taps, fill, decaps and the spares themselves are
# left out.
set cluster_points [lmap {name centre} $centres { list $name [lindex $centre 0] [lindex $centre 1] }]
set logic 0
set far 0
set worst 0.0
set worst_cell ""
set limit_squared [expr {$spare_reach * $spare_reach}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] || [string match $spare_prefix* [$inst getName]]} continue
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set nearest 1e18
  set nearest_name ""
  foreach point $cluster_points {
    lassign $point name cx cy
    set squared [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
    if {$squared < $nearest} {
      set nearest $squared
      set nearest_name $name
    }
  }
  set distance [expr {sqrt($nearest)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_cell [format "%s at (%.1f, %.1f), nearest cluster %s" [$inst getName] $x $y $nearest_name]
  }
  if {$nearest > $limit_squared} {
    incr far
    if {$far <= 10} {
      lappend faults [format "reach: %s at (%.1f, %.1f) is %.1f um from cluster %s" [$inst getName] $x $y $distance $nearest_name]
    }
  }
}
if {$far > 10} {
  lappend faults "reach: [expr {$far - 10}] more cells beyond $spare_reach um"
}

#------------------------------------------------------------------------------
# Metal revision pairs
#------------------------------------------------------------------------------
# Each bit: both ties and the buffer, fixed, abutted in one row, the buffer
# between the ties; its input on one tie's output, the other tie's output
# open, and its output read by the register logic.
set bits {}
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_ahb\.g_metal_revision\[(\d+)\]\.u_bit\.(u_\w+)$} $plain -> bit cell]} {
    dict set bits $bit $cell $inst
  }
}
set masters {u_tie_low TIELOx1_ASAP7_75t_R u_keep BUFx2_ASAP7_75t_R u_tie_high TIEHIx1_ASAP7_75t_R}
set revision 0
set whole 0
for {set bit 0} {$bit < $metal_pair_bits} {incr bit} {
  set bit_faults {}
  foreach {cell master_name} $masters {
    if {![dict exists $bits $bit $cell]} {
      lappend bit_faults "no $cell"
    } elseif {[[[dict get $bits $bit $cell] getMaster] getName] ne $master_name} {
      lappend bit_faults "$cell is [[[dict get $bits $bit $cell] getMaster] getName], planned $master_name"
    } elseif {[[dict get $bits $bit $cell] getPlacementStatus] ne "FIRM"} {
      lappend bit_faults "$cell is [[dict get $bits $bit $cell] getPlacementStatus], planned FIXED"
    }
  }
  if {[llength $bit_faults]} {
    lappend faults "metal revision bit $bit: [join $bit_faults {, }]"
    continue
  }
  set low  [dict get $bits $bit u_tie_low]
  set keep [dict get $bits $bit u_keep]
  set high [dict get $bits $bit u_tie_high]
  set keep_box [$keep getBBox]
  foreach tie [list $low $high] {
    set box [$tie getBBox]
    if {[$box yMin] != [$keep_box yMin] || ([$box xMax] != [$keep_box xMin] && [$box xMin] != [$keep_box xMax])} {
      lappend bit_faults "[$tie getName] does not abut the buffer"
    }
  }
  set input [[$keep findITerm A] getNet]
  set low_net [[$low findITerm L] getNet]
  set high_net [[$high findITerm H] getNet]
  set value ""
  if {$input ne "NULL" && $input eq $low_net} {
    set value 0
    set open_net $high_net
  } elseif {$input ne "NULL" && $input eq $high_net} {
    set value 1
    set open_net $low_net
  } else {
    lappend bit_faults "buffer input on neither tie"
  }
  if {$value ne ""} {
    if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} {
      lappend bit_faults "the tie on the buffer drives [expr {[llength [$input getITerms]] - 1}] pins"
    }
    if {$open_net ne "NULL" && ([llength [$open_net getITerms]] > 1 || [llength [$open_net getBTerms]])} {
      lappend bit_faults "the other tie's output is not open"
    }
  }
  set output [[$keep findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
    lappend bit_faults "buffer output read by nothing"
  }
  if {[llength $bit_faults]} {
    lappend faults "metal revision bit $bit: [join $bit_faults {, }]"
  } else {
    incr whole
    set revision [expr {$revision | ($value << $bit)}]
  }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
puts [format "check_spares: %d clusters, %d spare gates and %d flops with %d ties, %.1f um2 (%s)" \
  [dict size $centres] $gates $flops $ties $spare_area [file tail $::env(R2C_ODB)]]
puts [format "check_spares: %d placed logic cells, farthest %.1f um from a cluster (%s), limit %.0f um" \
  $logic $worst $worst_cell $spare_reach]
puts [format "check_spares: %d of %d metal revision pairs whole, metal revision 0x%02x" $whole $metal_pair_bits $revision]
if {$used_list} {
  puts [format "check_spares: %-7s %4s %4s  %s" cluster used left "cells used"]
  set used_total 0
  set left_total 0
  foreach cluster $spare_clusters {
    set name [lindex $cluster 0]
    set cells [expr {[dict exists $used_in $name] ? [dict get $used_in $name] : {}}]
    set remaining [expr {[dict exists $left $name] ? [dict get $left $name] : 0}]
    incr used_total [llength $cells]
    incr left_total $remaining
    puts [string trimright [format "check_spares: %-7s %4d %4d  %s" $name [llength $cells] $remaining [join [lsort $cells] " "]]]
  }
  puts "check_spares: $used_total of [dict size $used] listed spare cells found, $left_total spare cells left\
    ([file tail $::env(R2C_USED_SPARES)])"
}
foreach fault $faults {
  puts "check_spares: FAIL $fault"
}
if {[llength $faults]} {
  puts "check_spares: [llength $faults] faults"
  exit 1
}
puts "check_spares: PASS"

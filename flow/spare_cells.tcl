#==============================================================================
# spare_cells.tcl : spare clusters and metal revision pairs, fixed
#==============================================================================
# Runs after the taps and before any logic is placed. Every spare input is
# tied low, every output stays open. Spare flops are clocked from core_clk
# so that the tree builder takes them as sinks.

source $::env(R2C_ROOT)/flow/spare_plan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Free sites
#------------------------------------------------------------------------------
# Row segments and the cells already in them (taps), by row y in DBU.
set ::spare_segments {}
set ::spare_taken {}
set ::spare_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set ::spare_orient [$box yMin] [$row getOrient]
  dict set ::spare_taken [$box yMin] {}
  set ::spare_row_height [$box dy]
  set ::spare_site [[$row getSite] getWidth]
}
proc spare_take {inst} {
  set box [$inst getBBox]
  if {[dict exists $::spare_taken [$box yMin]]} {
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    spare_take $inst
  }
}
set row_ys [lsort -integer [dict keys $::spare_segments]]

proc spare_snap {x} {
  return [expr {int(ceil(double($x) / $::spare_site)) * $::spare_site}]
}

# First x at or after x where width fits in row y, or "" past limit.
proc spare_run {y x width limit} {
  set x [spare_snap $x]
  while {$x + $width <= $limit} {
    set inside 0
    set next ""
    foreach segment [dict get $::spare_segments $y] {
      lassign $segment x0 x1
      if {$x >= $x0 && $x + $width <= $x1} {
        set inside 1
      } elseif {$x0 > $x && ($next eq "" || $x0 < $next)} {
        set next $x0
      }
    }
    if {!$inside} {
      if {$next eq ""} {
        return ""
      }
      set x [spare_snap $next]
      continue
    }
    set blocked ""
    foreach interval [dict get $::spare_taken $y] {
      lassign $interval x0 x1
      if {$x < $x1 && $x0 < $x + $width && ($blocked eq "" || $x1 > $blocked)} {
        set blocked $x1
      }
    }
    if {$blocked eq ""} {
      return $x
    }
    set x [spare_snap $blocked]
  }
  return ""
}

proc spare_put {inst x y} {
  $inst setOrient [dict get $::spare_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  spare_take $inst
}

# Rows in order of distance from y.
proc spare_rows_near {row_ys y} {
  return [lsort -command [list apply {{y a b} {
    expr {abs($a - $y) < abs($b - $y) ? -1 : (abs($a - $y) > abs($b - $y) ? 1 : 0)}
  }} $y] $row_ys]
}

#------------------------------------------------------------------------------
# Clusters
#------------------------------------------------------------------------------
set core_clock [[$block findBTerm core_clk] getNet]
set cluster_width [expr {round(3.78 * $units)}]
set made 0
set ties 0
foreach cluster $spare_clusters {
  lassign $cluster name cx cy kind
  set cx [expr {round($cx * $units)}]
  set cy [expr {round($cy * $units)}]

  set cells {}
  set inputs {}
  set index 0
  foreach {master_name count} [dict get $spare_kinds $kind] {
    set master [$db findMaster $master_name]
    regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> base flavour
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "$spare_prefix${name}_[string tolower ${base}_$flavour]_$index"]
      incr index
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $core_clock
        } else {
          lappend inputs $iterm
        }
      }
    }
  }

  # tie-low cells, each on a net of its own
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "$spare_prefix${name}_tielo_$ties"]
    set net [odb::dbNet_create $block "$spare_prefix${name}_tie_$ties"]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    set cells [linsert $cells 0 $tie]
    incr ties
  }

  # packed row by row from the row nearest the centre, in a window of
  # cluster_width around it; rows go up and down by turns
  set window_x0 [expr {$cx - $cluster_width / 2}]
  set window_x1 [expr {$cx + $cluster_width / 2}]
  set rows [spare_rows_near $row_ys [expr {$cy - $::spare_row_height / 2}]]
  set queue $cells
  foreach y $rows {
    set x $window_x0
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set x [spare_run $y $x [[$inst getMaster] getWidth] $window_x1]
      if {$x eq ""} break
      spare_put $inst $x $y
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      set queue [lrange $queue 1 end]
    }
    if {![llength $queue]} break
  }
  if {[llength $queue]} {
    error "spare_cells: cluster $name at [expr {$cx / double($units)}] [expr {$cy / double($units)}] finds no room for [llength $queue] cells"
  }

  # The flops stay free of dont-touch, which would stop the tree builder.
  foreach inst $cells {
    if {![string match DFF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  incr made [llength $cells]
}

#------------------------------------------------------------------------------
# Metal revision pairs
#------------------------------------------------------------------------------
set pairs {}
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_ahb\.g_metal_revision\[(\d+)\]\.u_bit\.(u_\w+)$} $plain -> bit cell]} {
    dict set pairs $bit $cell $inst
  }
}
if {[dict size $pairs] != $metal_pair_bits} {
  error "spare_cells: found [dict size $pairs] metal revision bits, planned $metal_pair_bits"
}
lassign $metal_pair_origin pair_x pair_y
set pair_x [expr {round($pair_x * $units)}]
set pair_y [expr {round($pair_y * $units)}]
set first_row [lsearch -integer -sorted -bisect $row_ys $pair_y]
for {set bit 0} {$bit < $metal_pair_bits} {incr bit} {
  set width 0
  foreach cell $metal_pair_cells {
    if {![dict exists $pairs $bit $cell]} {
      error "spare_cells: metal revision bit $bit has no $cell"
    }
    incr width [[[dict get $pairs $bit $cell] getMaster] getWidth]
  }
  set y [lindex $row_ys [expr {$first_row + $bit}]]
  set x [spare_run $y $pair_x $width [expr {$pair_x + 20 * $units}]]
  if {$x eq ""} {
    error "spare_cells: no room for metal revision bit $bit"
  }
  foreach cell $metal_pair_cells {
    set inst [dict get $pairs $bit $cell]
    spare_put $inst $x $y
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

puts "spare_cells: [llength $spare_clusters] clusters, $made cells ($ties ties), $metal_pair_bits metal revision pairs fixed"

#==============================================================================
# eco_wires.tcl : routed wires of a net as paths, trimmed and rewritten
#==============================================================================
# Sourced by flow/metal_eco.tcl. The router writes every wire as one path
# per segment, via or patch, so a net that loses a pin keeps its wire
# less the paths that only led to that pin.

#------------------------------------------------------------------------------
# Decoding
#------------------------------------------------------------------------------
# A path is a list of the layer name, the wire type, the layer rule and its
# items: {P x y}, {E x y ext}, {T via}, {V via}, {R dx1 dy1 dx2 dy2}. A wire
# with junctions, shorts or virtual wires is not split and returns "".
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType] "" {}]
      } \
      $::odb::dbWireDecoder_RULE {
        lset path 2 [$decoder getRule]
      } \
      $::odb::dbWireDecoder_POINT {
        lset path 3 end+1 [concat P [$decoder getPoint]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lset path 3 end+1 [concat E [$decoder getPoint_ext]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lset path 3 end+1 [list T [[$decoder getTechVia] getName]]
      } \
      $::odb::dbWireDecoder_VIA {
        lset path 3 end+1 [list V [[$decoder getVia] getName]]
      } \
      $::odb::dbWireDecoder_RECT {
        lset path 3 end+1 [concat R [$decoder getRect]]
      } \
      $::odb::dbWireDecoder_ITERM - \
      $::odb::dbWireDecoder_BTERM {
      } \
      default {
        odb::delete_dbWireDecoder $decoder
        return ""
      }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  odb::delete_dbWireDecoder $decoder
  return $paths
}

#------------------------------------------------------------------------------
# Geometry
#------------------------------------------------------------------------------
# Shapes of a path as {layer x1 y1 x2 y2}, metal and cut layers alike.
proc path_shapes {path} {
  lassign $path layer_name type rule items
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set shapes {}
  set last ""
  foreach item $items {
    switch -- [lindex $item 0] {
      P - E {
        lassign $item kind x y ext
        if {$ext eq ""} {
          set ext $half
        }
        if {$last ne ""} {
          lassign $last lx ly lext
          set x1 [expr {min($lx, $x)}]
          set x2 [expr {max($lx, $x)}]
          set y1 [expr {min($ly, $y)}]
          set y2 [expr {max($ly, $y)}]
          if {$y1 == $y2} {
            lappend shapes [list $layer_name [expr {$x1 - $lext}] [expr {$y1 - $half}] [expr {$x2 + $ext}] [expr {$y2 + $half}]]
          } else {
            lappend shapes [list $layer_name [expr {$x1 - $half}] [expr {$y1 - $lext}] [expr {$x2 + $half}] [expr {$y2 + $ext}]]
          }
        }
        set last [list $x $y $ext]
      }
      T - V {
        lassign $last x y
        if {[lindex $item 0] eq "T"} {
          set via [$tech findVia [lindex $item 1]]
        } else {
          set via [[ord::get_db_block] findVia [lindex $item 1]]
        }
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        # the path goes on from the via's other metal layer
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set layer_name [expr {$layer_name eq $bottom ? $top : $bottom}]
        set layer [$tech findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
        set last [list $x $y $half]
      }
      R {
        lassign $last x y
        lassign $item kind dx1 dy1 dx2 dy2
        lappend shapes [list $layer_name [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $shapes
}

# Points of a path, as the router joins them: {layer x y} at each end of a
# segment, on both layers of a via and at a patch.
proc path_points {path} {
  lassign $path layer_name type rule items
  set tech [ord::get_db_tech]
  set points {}
  set segments {}
  set last ""
  foreach item $items {
    switch -- [lindex $item 0] {
      P - E {
        lassign $item kind x y
        lappend points [list $layer_name $x $y]
        if {$last ne ""} {
          lassign $last lx ly
          lappend segments [list $layer_name [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($lx, $x)}] [expr {max($ly, $y)}]]
        }
        set last [list $x $y]
      }
      T - V {
        lassign $last x y
        if {[lindex $item 0] eq "T"} {
          set via [$tech findVia [lindex $item 1]]
        } else {
          set via [[ord::get_db_block] findVia [lindex $item 1]]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set layer_name [expr {$layer_name eq $bottom ? $top : $bottom}]
        lappend points [list $layer_name $x $y]
      }
    }
  }
  return [list [lsort -unique $points] $segments]
}

# True when two paths share a point, or one ends on the other's segment.
proc points_join {first second} {
  lassign $first first_points first_segments
  lassign $second second_points second_segments
  foreach point $first_points {
    if {$point in $second_points} {
      return 1
    }
  }
  foreach {points segments} [list $first_points $second_segments $second_points $first_segments] {
    foreach point $points {
      lassign $point layer x y
      foreach segment $segments {
        lassign $segment other x1 y1 x2 y2
        if {$layer eq $other && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# True when a point of the path lies in one of the pin's shapes.
proc points_on_pin {joints shapes} {
  foreach point [lindex $joints 0] {
    lassign $point layer x y
    foreach shape $shapes {
      lassign $shape other x1 y1 x2 y2
      if {$layer eq $other && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# A patch path holds rectangles only, which the router adds and drops.
proc path_is_patch {path} {
  foreach item [lindex $path 3] {
    if {[lindex $item 0] in {T V}} {
      return 0
    }
  }
  set points [llength [lsearch -all -regexp [lindex $path 3] {^[PE] }]]
  return [expr {$points < 2}]
}

# True when the shape lies wholly within the union of the others on its
# layer, looked at slab by slab between their x edges.
proc shape_covered {shape others} {
  lassign $shape layer x1 y1 x2 y2
  set boxes {}
  set edges [list $x1 $x2]
  foreach other $others {
    lassign $other other_layer ox1 oy1 ox2 oy2
    if {$other_layer eq $layer && $ox1 < $x2 && $x1 < $ox2 && $oy1 < $y2 && $y1 < $oy2} {
      lappend boxes [list $ox1 $oy1 $ox2 $oy2]
      foreach x [list $ox1 $ox2] {
        if {$x > $x1 && $x < $x2} {
          lappend edges $x
        }
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left [lindex $edges $i]
    set right [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box ox1 oy1 ox2 oy2
      if {$ox1 <= $left && $ox2 >= $right} {
        lappend spans [list $oy1 $oy2]
      }
    }
    set reach $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $reach} {
        break
      }
      set reach [expr {max($reach, $high)}]
    }
    if {$reach < $y2} {
      return 0
    }
  }
  return 1
}

proc shapes_touch {first second} {
  foreach a $first {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b other bx1 by1 bx2 by2
      if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

# Pin shapes of a cell pin or port, as {layer x1 y1 x2 y2}.
proc terminal_shapes {terminal} {
  set shapes {}
  if {[string match *dbITerm* $terminal]} {
    set inst [$terminal getInst]
    set transform [$inst getTransform]
    foreach mpin [[$terminal getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  } else {
    foreach bpin [$terminal getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

#------------------------------------------------------------------------------
# Trimming
#------------------------------------------------------------------------------
# Paths and remaining pins form one graph, joined at points as the router
# joins them. Starting from the paths on a
# dropped pin, a path goes where the rest stays whole without it, and its
# neighbours are tried next. That takes the branch to the pin and any ring
# that it closed, and stops at the junction. Returns the kept
# paths, or "" (with the reason in ::trim_fault) when a kept path still
# lies on a dropped pin or the kept wire falls apart.
proc trim_paths {paths dropped terminals} {
  # terminals: one list of shapes for each remaining pin
  set count [llength $paths]
  set shapes [lmap path $paths {path_shapes $path}]
  set joints [lmap path $paths {path_points $path}]
  set total [expr {$count + [llength $terminals]}]
  set neighbours [lrepeat $total {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[points_join [lindex $joints $i] [lindex $joints $j]]} {
        lset neighbours $i end+1 $j
        lset neighbours $j end+1 $i
      }
    }
    for {set j $count} {$j < $total} {incr j} {
      if {[points_on_pin [lindex $joints $i] [lindex $terminals [expr {$j - $count}]]]} {
        lset neighbours $i end+1 $j
        lset neighbours $j end+1 $i
      }
    }
  }
  set kept [lrepeat $total 1]

  set queue {}
  for {set i 0} {$i < $count} {incr i} {
    if {[shapes_touch [lindex $shapes $i] $dropped]} {
      lappend queue $i
    }
  }
  while {[llength $queue]} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$i >= $count || ![lindex $kept $i]} {
      continue
    }
    lset kept $i 0
    if {[graph_whole $neighbours $kept]} {
      lappend queue {*}[lindex $neighbours $i]
    } else {
      lset kept $i 1
    }
  }

  set result {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $kept $i]} {
      if {[shapes_touch [lindex $shapes $i] $dropped]} {
        set ::trim_fault "path [lindex $paths $i] still lies on a dropped pin"
        return ""
      }
      lappend result [lindex $paths $i]
    }
  }
  if {![llength $result]} {
    set ::trim_fault "nothing kept"
    return ""
  }
  if {![graph_whole $neighbours $kept]} {
    set ::trim_fault "the kept paths and pins fall apart"
    return ""
  }
  return $result
}

# True when the kept nodes form one connected graph.
proc graph_whole {neighbours kept} {
  set start [lsearch -exact $kept 1]
  if {$start < 0} {
    return 0
  }
  set reached [dict create $start 1]
  set queue [list $start]
  while {[llength $queue]} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach j [lindex $neighbours $i] {
      if {[lindex $kept $j] && ![dict exists $reached $j]} {
        dict set reached $j 1
        lappend queue $j
      }
    }
  }
  return [expr {[dict size $reached] == [llength [lsearch -all -exact $kept 1]]}]
}

#------------------------------------------------------------------------------
# Encoding
#------------------------------------------------------------------------------
proc write_paths {net paths} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer_name type rule items
    set layer [$tech findLayer $layer_name]
    if {$rule ne ""} {
      $encoder newPath $layer $type $rule
    } else {
      $encoder newPath $layer $type
    }
    foreach item $items {
      switch -- [lindex $item 0] {
        P {$encoder addPoint [lindex $item 1] [lindex $item 2]}
        E {$encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]}
        T {$encoder addTechVia [$tech findVia [lindex $item 1]]}
        V {$encoder addVia [$block findVia [lindex $item 1]]}
        R {$encoder addRect {*}[lrange $item 1 4]}
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

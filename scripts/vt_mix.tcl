#==============================================================================
# vt_mix.tcl : Vt mix of the routed block by cell class
#==============================================================================
# R2C_ODB=DB R2C_NAMES=FILE, or R2C_ODB=6_final.odb R2C_BEFORE=FILE R2C_TABLE=FILE
#   run by make handoff-tables (in the place-and-route tool), on the
#   database before the ECO and then on the final one

read_db $::env(R2C_ODB)
set block [ord::get_db_block]

# Names before the ECO
if {[info exists ::env(R2C_NAMES)]} {
  set channel [open $::env(R2C_NAMES) w]
  foreach inst [$block getInsts] {
    puts $channel [$inst getName]
  }
  close $channel
  puts "vt_mix: [llength [$block getInsts]] instance names written"
  exit
}

set before {}
set channel [open $::env(R2C_BEFORE) r]
foreach name [split [string trim [read $channel]] \n] {
  dict set before $name 1
}
close $channel
if {![dict size $before]} {
  error "vt_mix: no instance names in $::env(R2C_BEFORE)"
}

#------------------------------------------------------------------------------
# Class and Vt of every cell
#------------------------------------------------------------------------------
# The ECO places the fill cells again, so fill and tap cells form their own
# class whatever their origin. A cell that the ECO only resized keeps its
# name and its class.
set classes {logic clock hold eco fill}
set labels  {logic "logic" clock "clock tree" hold "hold buffers" eco "ECO cells" fill "fill and tap"}
set flavors {RVT LVT SLVT}
foreach class $classes {
  foreach flavor $flavors {
    set count($class,$flavor) 0
    set area($class,$flavor) 0.0
  }
}
set units [$block getDbUnitsPerMicron]
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    set class fill
  } elseif {![dict exists $before $name]} {
    set class eco
  } elseif {[regexp {^(clkbuf_|sram_clkbuf_)} $name] || [regexp {u_icg$} $name]} {
    set class clock
  } elseif {[string match hold* $name]} {
    set class hold
  } else {
    set class logic
  }
  switch -regexp -- $cell {
    {_SL$}  { set flavor SLVT }
    {_L$}   { set flavor LVT }
    {_R$}   { set flavor RVT }
    default { lappend unknown "$name ($cell)"; continue }
  }
  incr count($class,$flavor)
  set area($class,$flavor) [expr {$area($class,$flavor) + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}

#------------------------------------------------------------------------------
# Table in reStructuredText
#------------------------------------------------------------------------------
proc thousands {value} {
  set text [format %.0f $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

set header {Class "RVT cells" "RVT um2" "LVT cells" "LVT um2" "SLVT cells" "SLVT um2"}
set rows {}
foreach class $classes {
  set row [list [dict get $labels $class]]
  foreach flavor $flavors {
    lappend row [thousands $count($class,$flavor)] [thousands $area($class,$flavor)]
  }
  lappend rows $row
}
set row [list "all but fill and tap"]
foreach flavor $flavors {
  set cells 0
  set total 0.0
  foreach class [lrange $classes 0 end-1] {
    incr cells $count($class,$flavor)
    set total [expr {$total + $area($class,$flavor)}]
  }
  lappend row [thousands $cells] [thousands $total]
}
lappend rows $row

set widths {}
foreach column $header {
  lappend widths [string length $column]
}
foreach row $rows {
  set index 0
  foreach value $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
    incr index
  }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc line {values widths} {
  set cells {}
  foreach value $values width $widths {
    lappend cells [format [expr {[llength $cells] ? "%${width}s" : "%-${width}s"}] $value]
  }
  return [string trimright [join $cells "  "]]
}
set lines [list $rule [line $header $widths] $rule]
foreach row $rows {
  lappend lines [line $row $widths]
}
lappend lines $rule

set channel [open $::env(R2C_TABLE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set slvt 0
foreach class $classes {
  incr slvt $count($class,SLVT)
}
puts "vt_mix: $macros macros left out, $slvt SLVT cells (limit 0), [llength $unknown] cells of no known Vt"
foreach name [lrange $unknown 0 9] {
  puts "vt_mix: no known Vt: $name"
}
if {$slvt || [llength $unknown]} {
  exit 1
}

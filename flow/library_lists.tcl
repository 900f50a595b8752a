#==============================================================================
# library_lists.tcl : RVT and LVT library lists, no SLVT
#==============================================================================
# Usage: tclsh flow/library_lists.tcl OUTPUT.mk
# Writes make variables with the Liberty files of each corner and the LEF
# files, taken from the kit with every SLVT (and SRAM-Vt) file left out, and
# stops if a cell of the SLVT flavour is left in any listed file.

set output  [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/asap7

set flavours {RVT LVT}
set groups   {AO INVBUF OA SEQ SIMPLE}
set macros   {fakeram_256x64 fakeram7_128x64 fakeram7_64x28}

#------------------------------------------------------------------------------
# Liberty by corner
#------------------------------------------------------------------------------
proc corner_files {platform flavours groups macros corner} {
  set files {}
  foreach flavour $flavours {
    foreach group $groups {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
      # the kit has a second, newer SIMPLE RVT FF file; keep the oldest, as the other corners have
      if {![llength $found]} {
        error "no $group $flavour $corner library in $platform/lib/NLDM"
      }
      lappend files [lindex $found 0]
    }
  }
  foreach macro $macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

set corners {SLOW SS FAST FF TYPICAL TT}
set lists {}
foreach {name corner} $corners {
  dict set lists $name [corner_files $platform $flavours $groups $macros $corner]
}

set lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}

#------------------------------------------------------------------------------
# SLVT check
#------------------------------------------------------------------------------
proc read_text {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return $data
}

set checked 0
foreach path [concat {*}[dict values $lists] $lefs] {
  if {[regexp {_SL[_.]|SLVT} [file tail $path]]} {
    error "SLVT file in the list: $path"
  }
  set text [read_text $path]
  if {[regexp {(?:cell\s*\(|MACRO\s+)\s*"?([A-Za-z0-9_]+_SL)\M} $text -> cell]} {
    error "SLVT cell $cell in $path"
  }
  incr checked
}

#------------------------------------------------------------------------------
# Make include
#------------------------------------------------------------------------------
set channel [open $output w]
puts $channel "# written by flow/library_lists.tcl"
dict for {name files} $lists {
  puts $channel "R2C_${name}_LIBS = [join $files { }]"
}
puts $channel "R2C_EXTRA_LEFS = [join $lefs { }]"
close $channel
puts "library_lists: $checked files, no SLVT cell, written to $output"

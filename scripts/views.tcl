#==============================================================================
# views.tcl : hand-off views of the routed block
#==============================================================================
# R2C_VIEW=lib|lef|spef|sdc R2C_ODB=DB R2C_OUT=FILE [R2C_LIBS R2C_CORNER R2C_MODE]
#   [R2C_SDC], run by make views (in the place-and-route tool), one view a
#   session. R2C_SDC replaces the mode's SDC, constraints/r2c_MODE.sdc.

set view $::env(R2C_VIEW)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

if {$view ne "lef"} {
  foreach lib $::env(R2C_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(R2C_ODB)
if {[info exists ::env(R2C_MODE)]} {
  set sdc [expr {[info exists ::env(R2C_SDC)] ? $::env(R2C_SDC) : "constraints/r2c_$::env(R2C_MODE).sdc"}]
}

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(R2C_OUT).raw

    # Only the obstructions of M1 to M7 are kept. The abstract blocks every
    # layer in use, M8, M9 and the Vt layers among them, and an M9
    # obstruction over the block would cover the supply pins that the top's
    # mesh lands on.
    set blocked {M1 M2 M3 M4 M5 M6 M7}
    set input [open $::env(R2C_OUT).raw r]
    set output [open $::env(R2C_OUT) w]
    set section ""
    set keep 1
    foreach line [split [string trimright [read $input] \n] \n] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
      } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        set section ""
        set keep 1
      } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $blocked}]
      }
      if {$keep} {
        puts $output $line
      }
    }
    close $input
    close $output
    file delete $::env(R2C_OUT).raw
  }
  spef {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(R2C_OUT)
  }
  sdc {
    set ::clock_tree_built 1
    read_sdc $sdc
    source flow/layer_rc.tcl
    extract_parasitics -for_timing -ext_model_file $rules
    write_sdc -map_hpins $::env(R2C_OUT)
  }
  lib {
    # Written without the ports' driving cell, which would otherwise add
    # the slow BUFx4 to every arc. The top puts its own driver in front.
    set mode $::env(R2C_MODE)
    set ::clock_tree_built 1
    set ::r2c_ideal_drivers 1
    read_sdc $sdc
    source flow/layer_rc.tcl
    extract_parasitics -for_timing -ext_model_file $rules
    write_timing_model -library_name r2c_${mode}_$::env(R2C_CORNER) -cell_name r2c $::env(R2C_OUT)
  }
  default {
    error "views: unknown view $view"
  }
}
puts "views: $view written to $::env(R2C_OUT)"

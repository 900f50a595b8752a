#==============================================================================
# views.tcl : hand-off views of the routed block
#==============================================================================
# R2C_VIEW=lib|lef|spef|sdc R2C_ODB=DB R2C_OUT=FILE [R2C_LIBS R2C_CORNER R2C_MODE]
#   run by make views (in the place-and-route tool), one view a session

set view $::env(R2C_VIEW)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

if {$view ne "lef"} {
  foreach lib $::env(R2C_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(R2C_ODB)

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(R2C_OUT)
  }
  spef {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(R2C_OUT)
  }
  sdc {
    set ::clock_tree_built 1
    read_sdc constraints/r2c_$::env(R2C_MODE).sdc
    source flow/layer_rc.tcl
    extract_parasitics -for_timing -ext_model_file $rules
    write_sdc -map_hpins $::env(R2C_OUT)
  }
  lib {
    # The model is written from func constraints without the ports'
    # driving cell, which would otherwise add the slow BUFx4 to every arc.
    set ::clock_tree_built 1
    set ::r2c_ideal_drivers 1
    read_sdc constraints/r2c_func.sdc
    source flow/layer_rc.tcl
    extract_parasitics -for_timing -ext_model_file $rules
    write_timing_model -library_name r2c_$::env(R2C_CORNER) -cell_name r2c $::env(R2C_OUT)
  }
  default {
    error "views: unknown view $view"
  }
}
puts "views: $view written to $::env(R2C_OUT)"

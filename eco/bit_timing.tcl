#==============================================================================
# bit_timing.tcl : timing of sram_clock_on on the ECO database
#==============================================================================
# R2C_ODB=DB R2C_LIBS="..." R2C_CORNER=SS|FF R2C_REPORT=FILE, run by make
# eco-bit-timing (in the place-and-route tool), func mode on extracted wires.

foreach lib $::env(R2C_LIBS) {
  read_liberty $lib
}
read_db $::env(R2C_ODB)
set ::clock_tree_built 1
read_sdc constraints/r2c_func.sdc
source flow/layer_rc.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

set bit spare_c2r7_dffhqnx1_r_20
set gates [get_cells -quiet {*u_sram.u_clock_gate.u_icg}]
set channel [open $::env(R2C_REPORT) w]
puts $channel "== sram_clock_on ($::env(R2C_CORNER), func)"
puts $channel "[llength $gates] SRAM clock gates"

# the bit's own D path, hold and setup
foreach kind {min max} {
  set path [lindex [find_timing_paths -to [get_pins $bit/D] -path_delay $kind] 0]
  puts $channel [format "bit D %s slack %.1f ps" [expr {$kind eq "min" ? "hold" : "setup"}] [get_property $path slack]]
}

# the gates' test enables from the bit
set worst ""
foreach gate $gates {
  set path [lindex [find_timing_paths -from [get_pins $bit/CLK] -to [get_pins [get_full_name $gate]/SE] -path_delay max] 0]
  if {$path eq ""} {
    error "bit_timing: no path from $bit to [get_full_name $gate]/SE"
  }
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_gate [get_full_name $gate]
  }
}
puts $channel [format "gate test enables from the bit: worst setup slack %.1f ps at %s" $worst $worst_gate]
close $channel

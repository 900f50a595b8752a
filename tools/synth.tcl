#==============================================================================
# synth.tcl : gatesyn synthesis of r2c at the slow corner
#==============================================================================
# gatesyn tools/synth.tcl TOP FILELIST LIBLIST LEFLIST SDC NETLIST REPORTS [STAGES]
# FILELIST, LIBLIST and LEFLIST are files with one path a line. STAGES, when
# given, receives the inner stages that guide eqcheck.

lassign $argv top file_list lib_list lef_list sdc netlist reports stages

proc read_list {path} {
  set channel [open $path r]
  set words {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend words $line
    }
  }
  close $channel
  return $words
}

set_thread_count 8

#------------------------------------------------------------------------------
# Libraries, slow corner, RVT and LVT (macros last)
#------------------------------------------------------------------------------
read_liberty [read_list $lib_list]
read_lef [read_list $lef_list]

# Flops without a scan twin (DFFHQx4 and DFFLQx4 have Q only), and the
# platform's small cells that crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

#------------------------------------------------------------------------------
# Registers stay as written, for the equivalence and RTL checks
#------------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

#------------------------------------------------------------------------------
# Design and constraints
#------------------------------------------------------------------------------
read_rtl -top $top [read_list $file_list]
read_sdc -read_dir /opt/signoff $sdc

if {$stages ne ""} {
  synthesize -stages $stages
} else {
  synthesize
}

file mkdir $reports
write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_results

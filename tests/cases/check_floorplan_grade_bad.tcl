#==============================================================================
# check_floorplan_grade_bad.tcl : gate test enables swapped in the grade
#==============================================================================
# Sourced by scripts/check_floorplan.tcl through R2C_CASE, on the final
# database of the 1 GHz grade with R2C_MASKED_GATES=sram. Row bank 0's SRAM
# gate and walker 0's register gate swap their SE nets, and the check must
# then fail on both.

proc case_pin {name pin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      $inst setDoNotTouch 0
      return [$inst findITerm $pin]
    }
  }
  error "no instance $name"
}

set bank_pin     [case_pin {u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg} SE]
set register_pin [case_pin {g_walker[0].u_walker.u_clock_gate.u_icg} SE]
set bank_net     [$bank_pin getNet]
set register_net [$register_pin getNet]
foreach net [list $bank_net $register_net] {
  $net setDoNotTouch 0
}
$bank_pin disconnect
$register_pin disconnect
$bank_pin connect $register_net
$register_pin connect $bank_net

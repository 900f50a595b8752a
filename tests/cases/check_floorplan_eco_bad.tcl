#==============================================================================
# check_floorplan_eco_bad.tcl : gate test enables that break metal revision 1
#==============================================================================
# Sourced by scripts/check_floorplan.tcl through R2C_CASE, on the final
# database of metal revision 1 with R2C_MASKED_GATES=sram. The check must
# then fail on each of the three gates edited here.

set block [ord::get_db_block]

proc case_pin {name pin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      $inst setDoNotTouch 0
      return [$inst findITerm $pin]
    }
  }
  error "no instance $name"
}

proc case_move {iterm net} {
  foreach object [list [$iterm getNet] $net] {
    if {$object ne "NULL"} {
      $object setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
}

# the schema store's gate takes sram_clock_on before its test_mode mask
set bit_low [[case_pin spare_c2r7_nor2x1_r_12 A] getNet]
foreach pin {B1 B2} {
  case_move [case_pin spare_c3r7_ao22x1_r_19 $pin] $bit_low
}

# row bank 0's gate back on the scan enable tree, without sram_clock_on
set bank_or spare_c1r1_ao22x1_r_9
case_move [case_pin {u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg} SE] [[case_pin $bank_or A1] getNet]

# the first other register gate takes row bank 0's OR
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match *.u_sram.* $name]
      && ![string match u_ingest.* $name]} {
    case_move [case_pin $name SE] [[case_pin $bank_or Y] getNet]
    puts "check_floorplan_eco_bad: gate $name on sram_clock_on"
    break
  }
}

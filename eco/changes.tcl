#==============================================================================
# changes.tcl : metal-only edits of metal revision 1
#==============================================================================
# Sourced by flow/metal_eco.tcl between the start and the end of the
# incremental global route. Nets of the 1.2 layout are found from the cells
# and pins that they join, never by their generated names.

#------------------------------------------------------------------------------
# Metal revision 1
#------------------------------------------------------------------------------
set bit0 {u_ahb.g_metal_revision[0].u_bit}
eco_connect [eco_pin $bit0.u_keep A] [eco_output_net [eco_pin $bit0.u_tie_high H] metal_revision_0_high]

#------------------------------------------------------------------------------
# Nets of the register decode
#------------------------------------------------------------------------------
# enable_q's D is an AO32 of the hold term (A1 to A3, A2 the block's reset
# qualifier) and the load term (B1 the write data bit, B2 the select).
set enable_mux [[[eco_pin {u_ahb.enable_q$_DFFE_PP_} D] getNet] getITerms]
set enable_d ""
foreach iterm $enable_mux {
  if {[$iterm isOutputSignal]} {
    set enable_d [$iterm getInst]
  }
}
if {$enable_d eq "" || [[$enable_d getMaster] getName] ne "AO32x1_ASAP7_75t_R"} {
  error "metal_eco: enable_q is not loaded through an AO32"
}
set control_select [[$enable_d findITerm B2] getNet]
set core_running   [[$enable_d findITerm A2] getNet]

# command_wdata_q[1] in true polarity: the inverter on the flop's QN
set write_bit ""
foreach iterm [[[eco_pin {u_ahb.command_wdata_q[1]$_DFFE_PP_} QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set write_bit [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$write_bit eq ""} {
  error "metal_eco: no inverter after command_wdata_q\[1\]"
}

# answer_rdata_q[1]'s D is the inverse of an OA332 whose C1 term is the
# register value bit, low where a register reads 1.
set answer_inverter ""
foreach iterm [[[eco_pin {u_ahb.answer_rdata_q[1]$_DFFE_PP_} D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set answer_inverter [$iterm getInst]
  }
}
set answer_mux ""
foreach iterm [[[$answer_inverter findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set answer_mux [$iterm getInst]
  }
}
if {$answer_mux eq "" || [[$answer_mux getMaster] getName] ne "OA332x1_ASAP7_75t_R"} {
  error "metal_eco: answer_rdata_q\[1\] is not loaded through an OA332"
}
set register_value_low [[$answer_mux findITerm C1] getNet]

# register number 0: the AND of the four inverted address bits, which the
# select of enable_q also takes
set select_gate ""
foreach iterm [$control_select getITerms] {
  if {[$iterm isOutputSignal]} {
    set select_gate [$iterm getInst]
  }
}
set register_zero [[$select_gate findITerm A] getNet]

# test_mode in true polarity, on the net of its buffer chain that comes
# nearest the mask gate
proc eco_nearest_net {port gate} {
  set box [[eco_inst $gate] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance ""
  set queue [list [list [[$::block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set place [$inst getBBox]
      set distance [expr {abs(([$place xMin] + [$place xMax]) / 2 - $x) + abs(([$place yMin] + [$place yMax]) / 2 - $y)}]
      if {!$inverted && ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName] kind]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  return $best
}
set test_mode [eco_nearest_net test_mode spare_c2r7_nor2x1_r_12]
eco_note "test_mode taken from net [$test_mode getName]"

#------------------------------------------------------------------------------
# CONTROL[1], sram_clock_on, in cluster c2r7
#------------------------------------------------------------------------------
# The spare flop has no enable and no reset, so its D holds both:
# D = select & data | !select & bit & running, the bit being !QN.
set bit_flop    spare_c2r7_dffhqnx1_r_20
set hold_gate   spare_c2r7_nor2x1_r_11
set next_gate   spare_c2r7_ao22x1_r_19
set mask_gate   spare_c2r7_nor2x1_r_12
set value_inv   spare_c2r7_invx2_r_0
set value_gate  spare_c2r7_aoi21x1_r_14
set root_buffer spare_c2r7_bufx4_r_6

set bit_low [eco_output_net [eco_pin $bit_flop QN] sram_clock_on_low]
eco_connect [eco_pin $hold_gate A] $control_select
eco_connect [eco_pin $hold_gate B] $bit_low
set hold [eco_output_net [eco_pin $hold_gate Y] sram_clock_on_hold]

eco_connect [eco_pin $next_gate A1] $control_select
eco_connect [eco_pin $next_gate A2] $write_bit
eco_connect [eco_pin $next_gate B1] $hold
eco_connect [eco_pin $next_gate B2] $core_running
eco_connect [eco_pin $bit_flop D] [eco_output_net [eco_pin $next_gate Y] sram_clock_on_next]

# the bit masked by test_mode, which both the read-back and the gates take
eco_connect [eco_pin $mask_gate A] $bit_low
eco_connect [eco_pin $mask_gate B] $test_mode
set masked [eco_output_net [eco_pin $mask_gate Y] sram_clock_on]

#------------------------------------------------------------------------------
# Read-back in CONTROL[1]
#------------------------------------------------------------------------------
# register value low = old value low & !(register 0 & bit)
eco_connect [eco_pin $value_inv A] $register_value_low
set value_high [eco_output_net [eco_pin $value_inv Y] sram_clock_on_value_high]
eco_connect [eco_pin $value_gate A1] $register_zero
eco_connect [eco_pin $value_gate A2] $masked
eco_connect [eco_pin $value_gate B] $value_high
eco_connect [$answer_mux findITerm C1] [eco_output_net [eco_pin $value_gate Y] sram_clock_on_value_low]

#------------------------------------------------------------------------------
# Fan-out along the banks
#------------------------------------------------------------------------------
# One spare buffer at the register logic, then one down the walker strip
# (c1r5, c1r2), one down the column builder channel (c3r6, c3r3) and one
# down the east strip (c4r4).
eco_connect [eco_pin $root_buffer A] $masked
set trunk [eco_output_net [eco_pin $root_buffer Y] sram_clock_on_trunk]

proc eco_branch {buffer input name} {
  eco_connect [eco_pin $buffer A] $input
  return [eco_output_net [eco_pin $buffer Y] $name]
}
set walker_strip  [eco_branch spare_c1r5_bufx4_r_6 $trunk sram_clock_on_walker]
set walker_south  [eco_branch spare_c1r2_bufx4_r_3 $walker_strip sram_clock_on_walker_south]
set builder       [eco_branch spare_c3r6_bufx4_r_6 $trunk sram_clock_on_builder]
set builder_south [eco_branch spare_c3r3_bufx4_r_6 $builder sram_clock_on_builder_south]
set east_strip    [eco_branch spare_c4r4_bufx4_r_6 $builder sram_clock_on_east]

#------------------------------------------------------------------------------
# Gate test enables: SE = scan_en | sram_clock_on
#------------------------------------------------------------------------------
# Each gate takes the OR from its nearest cluster: the AO22 with both pins
# of a pair joined, or where two gates share a cluster, a NOR2 and an
# inverter for the second. The scan-enable net keeps its wire up to the OR.
proc eco_gate_or {gate cells enable name} {
  set test_enable [eco_pin $gate.u_clock_gate.u_icg SE]
  set scan_enable [$test_enable getNet]
  if {[llength $cells] == 1} {
    set or_gate [lindex $cells 0]
    eco_connect [eco_pin $or_gate A1] $scan_enable
    eco_connect [eco_pin $or_gate A2] $scan_enable
    eco_connect [eco_pin $or_gate B1] $enable
    eco_connect [eco_pin $or_gate B2] $enable
    set output [eco_output_net [eco_pin $or_gate Y] $name]
  } else {
    lassign $cells nor_gate inverter
    eco_connect [eco_pin $nor_gate A] $scan_enable
    eco_connect [eco_pin $nor_gate B] $enable
    eco_connect [eco_pin $inverter A] [eco_output_net [eco_pin $nor_gate Y] ${name}_low]
    set output [eco_output_net [eco_pin $inverter Y] $name]
  }
  eco_connect $test_enable $output
}

set gate_ors {
  u_rowbuf.g_bank[0].u_sram     spare_c1r1_ao22x1_r_9                         walker_south   bank_0
  u_rowbuf.g_bank[4].u_sram     {spare_c1r1_nor2x1_r_5 spare_c1r1_invx4_r_1}  walker_south   bank_4
  u_rowbuf.g_bank[1].u_sram     spare_c1r2_ao22x1_r_9                         walker_south   bank_1
  u_rowbuf.g_bank[5].u_sram     {spare_c1r2_nor2x1_r_5 spare_c1r2_invx4_r_1}  walker_south   bank_5
  u_rowbuf.g_bank[2].u_sram     spare_c1r3_ao22x1_r_9                         walker_strip   bank_2
  u_rowbuf.g_bank[6].u_sram     {spare_c1r3_nor2x1_r_5 spare_c1r3_invx4_r_1}  walker_strip   bank_6
  u_rowbuf.g_bank[3].u_sram     spare_c1r4_ao22x1_r_9                         walker_strip   bank_3
  u_rowbuf.g_bank[7].u_sram     {spare_c1r4_nor2x1_r_5 spare_c1r4_invx4_r_1}  walker_strip   bank_7
  u_colbuf.g_value[0].u_sram    spare_c3r1_ao22x1_r_19                        builder_south  value_0
  u_colbuf.g_value[1].u_sram    spare_c3r2_ao22x1_r_19                        builder_south  value_1
  u_colbuf.g_value[2].u_sram    spare_c3r3_ao22x1_r_19                        builder_south  value_2
  u_colbuf.g_value[3].u_sram    spare_c3r4_ao22x1_r_19                        builder        value_3
  u_colbuf.g_valid[0].u_sram    spare_c3r5_ao22x1_r_19                        builder        valid_0
  u_colbuf.g_valid[1].u_sram    {spare_c3r5_nor2x1_r_11 spare_c3r5_invx2_r_0} builder        valid_1
  u_colbuf.g_value[4].u_sram    spare_c4r1_ao22x1_r_19                        east_strip     value_4
  u_colbuf.g_value[5].u_sram    spare_c4r2_ao22x1_r_19                        east_strip     value_5
  u_colbuf.g_value[6].u_sram    spare_c4r3_ao22x1_r_19                        east_strip     value_6
  u_colbuf.g_value[7].u_sram    spare_c4r4_ao22x1_r_19                        east_strip     value_7
  u_schema.u_sram               spare_c3r7_ao22x1_r_19                        trunk          schema
}
foreach {gate cells branch name} $gate_ors {
  eco_gate_or $gate $cells [set $branch] sram_clock_on_$name
}
eco_note "[expr {[llength $gate_ors] / 4}] SRAM clock gates take sram_clock_on"

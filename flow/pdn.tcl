#==============================================================================
# pdn.tcl : power grid, M1/M2 rails to an M8/M9 mesh
#==============================================================================
# Rails on M1 and M2, straps on M5 to M7 over the logic, and a mesh on M8 and
# M9 with the block's supply pins on M9. The M9 pitch for each net (14.4 um)
# is below the narrowest macro (14.63 um), and M7 (10.8 um) as well, so every
# macro has straps of both nets over it. The macros' supply pins are M4
# stripes, joined by M5 and M6 straps of their own grid. Over the macros M6
# is the only free horizontal layer, so their M6 straps are kept to a 5.76 um
# pitch; at 2.88 the value banks' channel overflowed in global routing.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 14.4 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 14.4 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 stand too close for the deck's V6 spacing unless
# spread; vias between M8 and M9 likewise for the GDS check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

#------------------------------------------------------------------------------
# Macro grid
#------------------------------------------------------------------------------
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells [dict keys $macro_masters] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

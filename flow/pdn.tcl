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
# M8 pair over the schema SRAM
#------------------------------------------------------------------------------
# The schema SRAM draws its current in a 6 um strip at the north edge. With
# the M8 straps where the stock offset put them, the VSS strap ran 3 um south
# of it and its current took the M7 straps down to it, which made VSS the
# worse rail there (r10: 2.82 % against 2.13 %). The M8 offset is chosen so
# that one VSS and one VDD strap (centres 3.2 um apart, VSS first) cross the
# middle of that macro.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $units}]
set schema ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set schema $inst
  }
}
if {$schema eq ""} {
  error "pdn: no schema SRAM (fakeram7_64x28)"
}
set schema_box [$schema getBBox]
set schema_middle [expr {([$schema_box yMin] + [$schema_box yMax]) / (2.0 * $units)}]
set m8_offset [expr {fmod($schema_middle - 1.6 - $core_y0, 14.4)}]
puts [format "pdn: M8 offset %.3f um, a VSS and VDD pair across the schema SRAM at y %.2f um" $m8_offset $schema_middle]

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 14.4 -offset $m8_offset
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
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeram7_64x28"} {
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

# The schema SRAM is 6 um high, so the grid above gives it one M6 strap of
# each net. It gets M5 at twice the density, two M6 pairs and M7 straps of
# its own up to the M8 pair above it.
define_pdn_grid -name schema -voltage_domains CORE -macro -cells fakeram7_64x28 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid schema -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid schema -layer M6 -width 0.288 -spacing 0.096 -pitch 2.88 -offset 0.5
add_pdn_stripe -grid schema -layer M7 -width 0.544 -spacing 0.16  -pitch 5.4  -offset 1.0
add_pdn_connect -grid schema -layers {M4 M5}
add_pdn_connect -grid schema -layers {M5 M6}
add_pdn_connect -grid schema -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid schema -layers {M7 M8}

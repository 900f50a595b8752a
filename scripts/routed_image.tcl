#==============================================================================
# routed_image.tcl : PNG of the routed layout from its DEF
#==============================================================================
# R2C_DEF=DEF R2C_LEFS="..." R2C_IMAGE=OUT.png, run by make routed-picture
# (openroad with QT_QPA_PLATFORM=offscreen). Supply nets are hidden so that
# the signal and clock routing shows.
foreach lef $::env(R2C_LEFS) {
  read_lef $lef
}
read_def $::env(R2C_DEF)

# save_image only draws once the viewer has started, so it runs through
# gui::show; called straight from the script it wrote no file.
proc r2c_routed_image {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 500.0}] $::env(R2C_IMAGE)
}
gui::show r2c_routed_image false
if {![file exists $::env(R2C_IMAGE)]} {
  error "routed_image: no image written to $::env(R2C_IMAGE)"
}

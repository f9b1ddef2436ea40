read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(EXPORT_STEM).def

# Cells, macros and pins, without supply straps, rails or tracks
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set ::image_resolution [expr {$height / 1000.0}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::image_resolution $::env(REPORTS_DIR)/$::env(EXPORT_STEM).png
} false

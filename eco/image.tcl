read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# The whole die, with the cells that the change added highlighted
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match eco_depth_limits_* $name] || [regexp {^u_regs\.(frame_|tile_)?depth_m(in|ax)} $name]} {
    lappend changed $name
  }
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $changed {
    gui::select Inst $name "" "" 0 1
  }
  save_image -resolution [expr {$height / 1000.0}] $::env(REPORTS_DIR)/eco_cells.png
} false
puts "eco image: [llength $changed] cells highlighted"

# LAYOUT PICTURE
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The supply grid hides the cells under it, so it is drawn only on request, and the M8/M9 mesh
# only on a second request.
if { ![info exists ::env(SHOW_GRID)] || !$::env(SHOW_GRID) } {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
if { ![info exists ::env(SHOW_MESH)] || !$::env(SHOW_MESH) } {
  foreach layer {M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
if { [info exists ::env(HIDE_SIGNALS)] && $::env(HIDE_SIGNALS) } {
  gui::set_display_controls "Nets/Signal" visible false
}

# Standard cells are below a pixel at full-die scale, so a heat map shows where they sit.
if { [info exists ::env(HEAT_MAP)] && $::env(HEAT_MAP) ne "" } {
  gui::set_display_controls "Heat Maps/$::env(HEAT_MAP)" visible true
}

set die [[ord::get_db_block] getDieArea]
set margin 4.0
set area [list [expr { [ord::dbu_to_microns [$die xMin]] - $margin }] [expr { [ord::dbu_to_microns [$die yMin]] - $margin }] \
  [expr { [ord::dbu_to_microns [$die xMax]] + $margin }] [expr { [ord::dbu_to_microns [$die yMax]] + $margin }]]
set resolution [expr { [info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25 }]
save_image -area $area -resolution $resolution $::env(IMAGE_FILE)

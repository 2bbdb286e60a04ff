# Layout picture

source [file dirname [file normalize [info script]]]/../flow/config.tcl

# Read placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $env(DEF)

# Draw cells, macros and pins without the power grid
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Blockages/Placement" visible true
}
set width [expr {[info exists env(WIDTH)] ? $env(WIDTH) : 1600}]
append view "\nsave_image -width $width $env(PICTURE)"
gui::show $view false
puts "picture: wrote $env(PICTURE)"

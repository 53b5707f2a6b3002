source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
save_image -resolution 0.25 $::env(PICTURE_PNG)

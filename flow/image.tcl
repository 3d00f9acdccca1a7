source flow/settings.tcl
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.15 $::env(IMAGE_PNG)

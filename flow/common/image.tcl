set level $::env(LEVEL)
source flow/common/setup.tcl
read_db $build/place.odb

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
save_image -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE)]

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.4}] $::env(PICTURE_PNG)

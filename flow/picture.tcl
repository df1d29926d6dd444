# Layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros over a faint grid
gui::set_display_controls "Layers/*" visible false
foreach layer {M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.15 $::env(PICTURE_PNG)

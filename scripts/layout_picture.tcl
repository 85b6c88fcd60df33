# ----------------------------------------------------------------------
# layout_picture.tcl  :  PNG of a placed or routed layout
# ----------------------------------------------------------------------
# Environment: BUILD_DIR, PICTURE_DEF (the layout), PICTURE_PNG (output)

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, the power grid and the upper routing layers, so that
# the layout reads at a small size
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible true
}

save_image -resolution 2.5 $::env(PICTURE_PNG)

# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage from its DEF
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)

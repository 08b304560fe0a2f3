# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage from its DEF
# ----------------------------------------------------------------------------
# Run by OpenROAD with QT_QPA_PLATFORM=offscreen, since the router draws none

set level  $::env(FLOW_LEVEL)
set build  $::env(FLOW_BUILD)
set stage  $::env(PICTURE_STAGE)
source flow/settings/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$level eq "mlse_top"} {
    read_lef [file join [file dirname $build] mlse_tile views mlse_tile.lef]
}
read_def $build/$stage.def

# Cells and blocks only: metal and supply nets would hide the placement
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -resolution [expr {$level eq "mlse_top" ? 0.15 : 0.06}] {*}$options $build/reports/$stage.png

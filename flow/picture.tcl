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

save_image -resolution [expr {$level eq "mlse_top" ? 0.4 : 0.08}] $build/reports/$stage.png

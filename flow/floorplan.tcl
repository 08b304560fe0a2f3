# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, rows, tracks, blocks, taps and pins
# ----------------------------------------------------------------------------

source flow/load.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef [block_lefs] {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design $level
set_wire_values
read_constraints

# ============================================================================
# Sites
# ============================================================================
set tech [[ord::get_db] getTech]
set dbu  [$tech getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ============================================================================
# Outline, blocks, taps and pins
# ============================================================================
source flow/floorplan_$level.tcl

save_stage 2_1_floorplan

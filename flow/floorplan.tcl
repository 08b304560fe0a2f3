# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, rows, tracks, taps and pins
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
# Outline and rows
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

set die_width   [expr {$die_sites * $site_width}]
set die_height  [expr {$die_rows * $row_height}]
set core_left   [expr {$margin_sites * $site_width}]
set core_bottom [expr {$margin_rows * $row_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom \
                     [expr {$die_width - $core_left}] [expr {$die_height - $core_bottom}]]
puts "die [format %.3f $die_width] x [format %.3f $die_height] um"

source $tracks_script

# ============================================================================
# Blocks, taps and pins
# ============================================================================
source flow/floorplan_$level.tcl

save_stage 2_1_floorplan

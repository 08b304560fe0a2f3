# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage $place_stage_input

# Fixed cells (taps, bit-sliced columns, tiles) stay where they stand
global_placement -timing_driven -density $place_density {*}$place_options

# Cells that a level adds once its logic has a place
if {[file exists flow/global_place_$level.tcl]} {
    source flow/global_place_$level.tcl
}

save_stage 3_3_global_place

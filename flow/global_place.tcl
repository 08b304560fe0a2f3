# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage $place_stage_input

# Fixed cells (taps, bit-sliced columns, tiles) stay where they stand
global_placement -timing_driven -density $place_density {*}$place_options

save_stage 3_3_global_place

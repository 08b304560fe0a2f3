# ----------------------------------------------------------------------------
# fill.tcl  Filler and decap cells
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 5_2_route_repair propagated

filler_placement $fill_cells
global_connect
check_placement

save_stage 6_1_fill

# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock tree
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 3_place

source flow/clock_tree_$level.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan links within clock leaves
source flow/scan_reorder.tcl
estimate_parasitics -placement

detailed_placement
check_placement

report_clocks 4_1_clock_tree
save_stage 4_1_clock_tree

# ----------------------------------------------------------------------------
# repair_timing.tcl  Setup and hold repair behind the clock tree
# ----------------------------------------------------------------------------

source flow/load.tcl

# A level may put a step of its own between the tree and this one
if {![info exists repair_stage_input]} {
    set repair_stage_input 4_1_clock_tree
}
open_stage $repair_stage_input propagated

# Setup is judged at the slow corner and hold at the fast one, both loaded.
# Setup repair changes only the cells of failing paths: sizing every cell for
# slack and area sped up thousands of short paths, and hold repair then found
# no room near the register file to pad them.
estimate_parasitics -placement
read_constraints_on_wires {estimate_parasitics -placement}
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_stage  4_cts
report_clocks 4_cts
save_stage 4_cts

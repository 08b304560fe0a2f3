# ----------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on routed wires
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 4_cts propagated

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $build/reports/5_1_congestion.rpt

# Repair again on the wires of the routes. At the top, the platform's wire
# values read the routed clock trees 20 to 40 ps later than extraction does,
# unevenly, and hold repair padded skews that the routed layout never had, so
# the routes are estimated from the extraction rules there.
if {[info exists route_estimate_rules] && $route_estimate_rules} {
    set_extraction_rules_file $rc_rules
}
estimate_parasitics -global_routing
read_constraints_on_wires {estimate_parasitics -global_routing}

# Setup repair takes its own work back where it costs hold slack, and at the
# top it took back all of it when ends already missed hold before it, so
# the top repairs hold first
if {[info exists route_hold_first] && $route_hold_first} {
    repair_hold
}
repair_timing -setup -setup_margin $setup_margin {*}$route_setup_options
repair_hold

# Cells that repair moved or added get legal sites and new routes
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage  5_1_global_route
report_clocks 5_1_global_route
save_stage 5_1_global_route

# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 5_1_global_route propagated

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/5_route_drc.rpt

save_stage 5_route

# ----------------------------------------------------------------------------
# mlse_tile.flow.sdc  Decoder tile, layout flow constraints
# ----------------------------------------------------------------------------

set clock_period 870

# scan_en stays free. Held at 1, the clock gate's test enable would pass no
# clock edge in the timer, and the gated registers would get no hold repair
# for shift. Functional and shift paths are both timed at the functional clock.

# Input drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

source constraints/mlse_tile.sdc

# The far tiles' scan outputs cross the top to its west edge and have the
# least slack of the block there. The layout keeps them 30 ps inside the
# tile's budget, so that a change of the tile's tree or chain ends leaves
# the top its share.
set_output_delay {*}$outside -max [expr {$port_delay + $scan_out_route + 30}] [get_ports {scan_out[*]}]

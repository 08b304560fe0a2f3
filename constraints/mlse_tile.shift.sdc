# ----------------------------------------------------------------------------
# mlse_tile.shift.sdc  Decoder tile, scan shift mode
# ----------------------------------------------------------------------------

set clock_period 5000

# Shift mode holds scan on, so each register takes its chain neighbour
set_case_analysis 1 [get_ports scan_en]

# Input drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

source constraints/mlse_tile.sdc

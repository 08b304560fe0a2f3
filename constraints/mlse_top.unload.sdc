# ----------------------------------------------------------------------------
# mlse_top.unload.sdc  Top level, scan_en to scan output delay
# ----------------------------------------------------------------------------

# scan_en and the scan outputs get no budget here, so their paths stand
# unconstrained and the timer reports their delay from the pin
create_clock -name clk     -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]

# Port driver and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports scan_en]
set_load 5 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

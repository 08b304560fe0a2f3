# ----------------------------------------------------------------------------
# mlse_top.sdc  Top-level clocks, port budgets and reset bounds
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF. The mode file sets clk_period and
# axi_clk_period.

# ============================================================================
# Clocks clk and axi_clk
# ============================================================================
# axi_clk is divided by two from the source of clk outside the block, and its
# rising edges meet every other rising edge of clk at the pins. Both clocks
# start at time 0, so every path between them is timed as synchronous.
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set clk_hold_uncertainty 8
set_clock_uncertainty -hold  $clk_hold_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -hold  60 [get_clocks axi_clk]

# Paths between the clocks take the larger uncertainty of axi_clk
set_clock_uncertainty -setup 60 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -hold  60 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -setup 60 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  60 -from [get_clocks axi_clk] -to [get_clocks clk]

# ============================================================================
# Output loads
# ============================================================================
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Budgets count from the mean clock arrival at the registers, which the
# reference pin gives once the clock tree is built. The AXI budgets take it
# from the AXI port register nearest the mean, and no budget from a spare
# flop (constraints/mlse_top.reference.tcl).
source /opt/signoff/sdc.tcl
source constraints/mlse_top.reference.tcl
set clk_outside [port_reference clk]

# Sample streams, clk
set stream_inputs  [get_ports {sample_valid[*] sample_last[*] sample_data[*]}]
set stream_outputs [get_ports {sample_ready[*]}]
set_input_delay  {*}$clk_outside -max 350 $stream_inputs
set_input_delay  {*}$clk_outside -min 0   $stream_inputs
set_output_delay {*}$clk_outside -max 350 $stream_outputs
set_output_delay {*}$clk_outside -min 0   $stream_outputs

# Error events, clk
set event_inputs  [get_ports event_ready]
set event_outputs [get_ports {event_valid event_data[*]}]
set_input_delay  {*}$clk_outside -max 470 $event_inputs
set_input_delay  {*}$clk_outside -min 0   $event_inputs
set_output_delay {*}$clk_outside -max 470 $event_outputs
set_output_delay {*}$clk_outside -min 0   $event_outputs

# AXI4-Lite slave and interrupt, axi_clk
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                            s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*]
                            s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set axi_clk_outside [port_reference axi_clk [concat $axi_inputs $axi_outputs]]
set_input_delay  {*}$axi_clk_outside -max 950 $axi_inputs
set_input_delay  {*}$axi_clk_outside -min 0   $axi_inputs
set_output_delay {*}$axi_clk_outside -max 950 $axi_outputs
set_output_delay {*}$axi_clk_outside -min 0   $axi_outputs

# Scan, clk
# The scan ports have no budget of their own. Half the period at each chain
# pin, as at the tile's pins, is the maximum and leaves each side of the
# block its half of the shift path. The minimum is 0, as at every other
# port: the chip's scan source, a flop on the shift clock, may change
# scan_in from the shift edge on, and the chip's flop after scan_out takes
# its bit at that edge. scan_en changes only between shift and capture; it
# has the whole period for its buffer tree, which must reach every tile's
# scan_en pin ahead of the tile's own half.
set scan_delay [expr {$clk_period / 2.0}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$clk_outside -max $scan_delay $scan_inputs
set_input_delay  {*}$clk_outside -min 0           $scan_inputs
set_output_delay {*}$clk_outside -max $scan_delay $scan_outputs
set_output_delay {*}$clk_outside -min 0           $scan_outputs
set_input_delay  {*}$clk_outside 0 [get_ports scan_en]

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_n and axi_rst_n are asynchronous at the pins and enter two-stage
# synchronizers in their own domains. Each is bounded to half a clk period so
# that its synchronizer stays close to the pin, and has no hold relation to
# any clock.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency [expr {$clk_period / 2.0}] -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# mlse_tile.sdc  Decoder tile clock and port delays
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF. The mode file sets clock_period.

# ============================================================================
# Clock clk
# ============================================================================
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Ports on clk
# ============================================================================
# Every pin is registered inside the tile. Half the period at each pin leaves
# the top its share of every path between a top register and a tile register.
set port_delay [expr {$clock_period / 2.0}]

# Inputs
set_input_delay  -clock clk $port_delay [all_inputs -no_clocks]

# Outputs
set_output_delay -clock clk $port_delay [all_outputs]
set_load 5 [all_outputs]

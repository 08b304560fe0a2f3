# ----------------------------------------------------------------------------
# mlse_top.flow.sdc  Top level, layout flow constraints
# ----------------------------------------------------------------------------

set clk_period     870
set axi_clk_period 1740

# scan_en stays free. Held at 1, the clock gates' test enables would pass no
# clock edge in the timer, and the gated registers would get no hold repair
# for shift. Functional and shift paths are both timed at the functional clocks.

# Input drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

source constraints/mlse_top.sdc

# ============================================================================
# Scan ports behind the gate step
# ============================================================================
# Once every scan output is gated by scan_en, its route holds 0 in
# functional mode and is timed by the shift mode's sign-off. Here scan_en is
# free, so the setup of the gated outputs is cut; the scan shift check
# asserts every scan output at 0 while scan_en is low on the final netlist.
# The scan inputs stay timed, since functional sign-off times them through
# the SI pins' unconditional setup check.
set scan_gates [get_cells -quiet scan_out_gate_*]
if {[llength $scan_gates]} {
    if {[llength $scan_gates] != [llength [get_ports {scan_out[*]}]]} {
        error "[llength $scan_gates] scan output gates for [llength [get_ports {scan_out[*]}]] scan outputs"
    }
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# mlse_top.settings.toml  Sign-off settings of the top level
# ----------------------------------------------------------------------------
include = "signoff/mlse_top.limits.toml"

# axi_clk is divided by two from the source of clk outside the block, with
# rising edges on every other clk edge, and both are timed as synchronous
related_clocks = [["clk", "axi_clk"]]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mlse_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mlse_top.shift.sdc"]

# ============================================================================
# Reset synchronizers
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-stage reset_sync of its own domain"

# ============================================================================
# Ports
# ============================================================================
# Scan chain pins have no budget of their own. Half the period at each of
# them is the maximum and leaves each side of the block its half of a shift
# path. The minimum is 0, as at every other port, since the chip's scan
# source may change scan_in from the shift edge on. scan_en has the whole
# period for its buffer tree.
[[timing.port]]
name       = "scan_in*"
input_pct  = [0, 50]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 50]

[[timing.port]]
name       = "scan_en"
input_ns   = [0.0, 0.0]

# Shift keeps the functional budgets of the interfaces at its own period
[[timing.port]]
name       = "sample_*"
modes      = ["shift"]
input_ns   = [0.0, 0.350]
output_ns  = [0.0, 0.350]

[[timing.port]]
name       = "event_*"
modes      = ["shift"]
input_ns   = [0.0, 0.470]
output_ns  = [0.0, 0.470]

[[timing.port]]
name       = "s_axi_*"
modes      = ["shift"]
input_ns   = [0.0, 0.950]
output_ns  = [0.0, 0.950]

[[timing.port]]
name       = "irq"
modes      = ["shift"]
output_ns  = [0.0, 0.950]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow adds the scan flops and chains, and the RTL ties scan_out low"

# ============================================================================
# AXI bits the register map does not use
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), as the interface description's section 2.1 states, so bit 0 of a write response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[31]"]
reason = "address bits 1 and 0 are ignored because every register is a 32-bit word, and no register has a bit 31 that can be written"

# ============================================================================
# Power
# ============================================================================
# Power and static IR drop are taken over the sustained workload alone, from
# the first to the last accepted sample, since the run's start-up and drain
# would lower the average that the IR limit is judged at
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

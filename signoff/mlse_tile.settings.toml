# ----------------------------------------------------------------------------
# mlse_tile.settings.toml  Sign-off settings of the decoder tile
# ----------------------------------------------------------------------------
include = "signoff/mlse_tile.limits.toml"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mlse_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mlse_tile.shift.sdc"]

# ============================================================================
# Ports
# ============================================================================
# Every tile pin is registered inside the tile, and each side of a path
# between a top register and a tile register takes half the period
[[timing.port]]
name       = "*"
input_pct  = [50, 50]
output_pct = [50, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

# ============================================================================
# Scan
# ============================================================================
# The flops become scan flops after the floorplan and are stitched after
# global placement, so the RTL has the scan ports but not the chains
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow adds the scan flops and chains, and the RTL ties scan_out low"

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

# ============================================================================
# Tile bench
# ============================================================================
# A second bench drives the tile at its own pins: segment start after enable
# rises, broadcast rounds, cut-off segments and back-to-back segments
[[extra_bench]]
top      = "mlse_tile_tb"
files    = ["tb/mlse_tile_tb.sv"]
plusargs = ["+test=start", "+test=enable", "+test=cutoff", "+test=change"]

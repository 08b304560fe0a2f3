# ----------------------------------------------------------------------------
# mlse_top_eco.toml  Sign-off configuration of the top after ECO 2
# ----------------------------------------------------------------------------
include = "signoff/mlse_top.settings.toml"
design  = "designs/mlse_top_eco.json"

# ============================================================================
# Decoder tiles
# ============================================================================
# ECO 2 leaves the tile as released
[[macro]]
name = "mlse_tile"
lef  = "build/mlse_tile/views/mlse_tile.lef"
gds  = "build/mlse_tile/views/mlse_tile.gds"
lib  = { slow = "build/mlse_tile/views/mlse_tile_SS.lib", typical = "build/mlse_tile/views/mlse_tile_TT.lib", fast = "build/mlse_tile/views/mlse_tile_FF.lib" }

# ============================================================================
# Frozen layout
# ============================================================================
# Only spare cells and the nets that they join change connections. The one
# spare flop that becomes IRQ_ENABLE[1] leaves the clk tree for a net of the
# axi_clk tree, so the clock tree check excepts it.
[frozen]
start  = "build/mlse_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_4_2_SDFHx1_0"]
reason = "ECO 2 is a metal-only change of the released top: its spare cells take new wires, and the spare flop that becomes IRQ_ENABLE[1] is clocked from the axi_clk tree because its data comes from AXI ports timed against axi_clk"

# No cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/eco/mlse_top/1_synth.v"
def   = "build/eco/mlse_top/6_final.def"
gds   = "build/eco/mlse_top/6_final.gds"

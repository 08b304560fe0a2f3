# ----------------------------------------------------------------------------
# mlse_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/mlse_top.settings.toml"
design  = "design.json"

# ============================================================================
# Decoder tiles
# ============================================================================
[[macro]]
name = "mlse_tile"
lef  = "build/mlse_tile/views/mlse_tile.lef"
gds  = "build/mlse_tile/views/mlse_tile.gds"
lib  = { slow = "build/mlse_tile/views/mlse_tile_SS.lib", typical = "build/mlse_tile/views/mlse_tile_TT.lib", fast = "build/mlse_tile/views/mlse_tile_FF.lib" }

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/mlse_top/1_synth.v"
def   = "build/mlse_top/6_final.def"
gds   = "build/mlse_top/6_final.gds"

# ----------------------------------------------------------------------------
# mlse_top_eco.toml  Sign-off configuration of the top after ECO 1
# ----------------------------------------------------------------------------
include = "signoff/mlse_top.settings.toml"
design  = "designs/mlse_top_eco.json"

# ============================================================================
# Decoder tiles
# ============================================================================
# The tiles are those of ECO 1, signed off by their own run
[[macro]]
name   = "mlse_tile"
lef    = "build/eco/mlse_tile/views/mlse_tile.lef"
gds    = "build/eco/mlse_tile/views/mlse_tile.gds"
lib    = { slow = "build/eco/mlse_tile/views/mlse_tile_SS.lib", typical = "build/eco/mlse_tile/views/mlse_tile_TT.lib", fast = "build/eco/mlse_tile/views/mlse_tile_FF.lib" }
report = "build/signoff/mlse_tile_eco/report.json"

# ============================================================================
# Files
# ============================================================================
# The top's own layout is the released one, file for file, and only its
# tiles' views change. The frozen check refuses a start that is the final
# layout itself, so the tile's ECO run alone has a frozen table.
[files]
synth = "build/mlse_top/1_synth.v"
def   = "build/eco/mlse_top/6_final.def"
gds   = "build/eco/mlse_top/6_final.gds"

# ----------------------------------------------------------------------------
# mlse_tile.toml  Sign-off configuration of the decoder tile
# ----------------------------------------------------------------------------
include = "signoff/mlse_tile.settings.toml"
design  = "designs/mlse_tile.json"

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/mlse_tile/1_synth.v"
def   = "build/mlse_tile/6_final.def"
gds   = "build/mlse_tile/6_final.gds"

# ----------------------------------------------------------------------------
# mlse_tile_eco.toml  Sign-off configuration of the tile after ECO 1
# ----------------------------------------------------------------------------
include = "signoff/mlse_tile.settings.toml"
design  = "designs/mlse_tile_eco.json"

# ============================================================================
# Frozen layout
# ============================================================================
# ECO 1 replaces one AND2x2 by an AND3x1 of the same footprint, under the old
# cell's name and in its place, and reroutes the four nets on its pins
[frozen]
start  = "build/mlse_tile/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the released routed tile, which changes one gate of the segment controller"

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/eco/mlse_tile/1_synth.v"
def   = "build/eco/mlse_tile/6_final.def"
gds   = "build/eco/mlse_tile/6_final.gds"

# ----------------------------------------------------------------------------
# power_grid_mlse_tile.tcl  Tile grid from M1 to M5
# ----------------------------------------------------------------------------

# The M5 straps are the tile's supply pins. The top lays its M6 straps across
# them and joins the two through V5.
define_pdn_grid -name tile -pins $strap_layer
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $strap_layer]

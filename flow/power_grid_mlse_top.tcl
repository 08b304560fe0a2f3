# ----------------------------------------------------------------------------
# power_grid_mlse_top.tcl  Top grid, M8/M9 mesh and tile connections
# ----------------------------------------------------------------------------

# Core grid
# Rails and M5 straps in the rows of the band and the channels, M6 and M7
# straps over the whole die, M8 and M9 as the mesh that carries the block's
# supply pins
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach {layer straps} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    add_pdn_stripe -grid top -layer $layer -width [dict get $straps width] \
        -spacing [dict get $straps spacing] -pitch [dict get $straps pitch] \
        -offset [dict get $straps offset] -extend_to_core_ring
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Tiles
# The M6 straps cross each tile's M5 supply straps and are joined to them
define_pdn_grid -name tiles -macro -cells {mlse_tile} -halo 0
add_pdn_connect -grid tiles -layers {M5 M6}

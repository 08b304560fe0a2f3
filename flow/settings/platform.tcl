# ----------------------------------------------------------------------------
# platform.tcl  ASAP7 kit files and cell choice
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ============================================================================
# Technology and cells
# ============================================================================
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set cell_gds  [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set klayout_tech $platform_dir/KLayout/asap7.lyt
set rc_script    $platform_dir/setRC.tcl
set rc_rules     $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# LVT is the main flavour, SLVT serves late paths, and the power recovery on
# routed wires takes RVT where a path has slack to spare
set flavours {LVT SLVT RVT}

# ============================================================================
# Corners
# ============================================================================
# slow: SS, 0.63 V, 100 C; fast: FF, 0.77 V, 0 C
set corner_tag(slow) SS
set corner_tag(fast) FF

proc corner_libraries {corner} {
    set tag $::corner_tag($corner)
    set files {}
    foreach flavour $::flavours {
        lappend files $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    return $files
}

# ============================================================================
# Cell choice
# ============================================================================
set site_name      asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_L
set tie_low_cell   TIELOx1_ASAP7_75t_L
set plain_flop     DFFHQNx1_ASAP7_75t_L
set scan_flop      SDFHx1_ASAP7_75t_L
set hold_buffer    BUFx2_ASAP7_75t_L
set port_buffer    BUFx2_ASAP7_75t_L
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Filler and decap cells of each flavour, since a gap takes the implant of
# its neighbours
set fill_cells {}
foreach tag {L SL R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}

# Fractional-drive cells stay barred as in synthesis. Repairs add no flops,
# latches or clock gates; scan flops come only from the scan swap. RVT cells
# come only from the power recovery on routed wires: left free, the repairs
# from placement on chose some 8,000 of them in the tile, and the top then
# missed setup by 60 ps on its scan outputs.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DH* DL* SDF* ICG* TIE* *_ASAP7_75t_R}

# ============================================================================
# Spare cells
# ============================================================================
# One island, all RVT and of full drive. Inputs of NAND2 and OAI21 go to the
# island's TIEHI and all others to its TIELO, so that both tie cells have
# loads. The flop's D is tied low and its SI is left to the scan stitch.
set spare_island     {NAND2x1 2 NOR2x1 2 INVx2 2 AOI22x1 1 OAI21x1 1 XOR2x2 1 BUFx2 1
                      SDFHx1 1 TIELOx1 1 TIEHIx1 1}
set spare_suffix     _ASAP7_75t_R
set spare_flop_cell  SDFHx1
set spare_flop       SDFHx1_ASAP7_75t_R
set spare_tied_high  {NAND2x1 OAI21x1}

# Reach from any row point to an island centre (Manhattan), how far an
# island may stand from its grid point, and its clearance in um from fixed
# cells and from pins
set spare_reach         20.0
set spare_search        10.0
set spare_clearance     0.5
set spare_pin_clearance 2.0

# M8 and M9 carry no resistance in the platform's values, which stops the
# drop analysis. These are the extraction rules' figures, in kohm per um.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

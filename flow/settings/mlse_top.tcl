# ----------------------------------------------------------------------------
# mlse_top.tcl  Top-level layout settings by stage
# ----------------------------------------------------------------------------

set flow_sdc    constraints/mlse_top.flow.sdc

# ============================================================================
# Tile views
# ============================================================================
# The top times each tile by the Liberty view of the corner and places it by
# its abstract
set tile_views [file join [file dirname $build] mlse_tile views]
set tile_view_corner(slow) SS
set tile_view_corner(fast) FF

proc block_libraries {corner} {
    return [list $::tile_views/mlse_tile_$::tile_view_corner($corner).lib]
}
proc block_lefs {} {
    return [list $::tile_views/mlse_tile.lef]
}

# ============================================================================
# Floorplan
# ============================================================================
# Two rows of six tiles from the south-west, the top's own logic in a band
# along the north edge. Sizes in um; the die is rounded up to whole sites and
# rows. See the specification's floorplan section.
set tile_columns      6
set tile_rows         2
set tile_index_pattern {g_tile\[([0-9]+)\]}
set channel           6.0
set west_margin       5.5
set east_margin       5.5
set south_margin      4.32
set band_height       24.0
set north_margin      1.08
set core_margin       1.08

# Tile origins sit on a grid common to the sites (0.054 um) and the M5
# tracks (0.048 um) in x, and on the rows in y, so that the tiles' pins meet
# the top's tracks and the rows run on either side of every tile.
set tile_grid_x       0.432
set tile_grid_y       0.270

# Rows in the narrow vertical channels would get no tap, so they are dropped
set tap_distance      25
set tile_halo         1.08
set row_min_width     14

# ============================================================================
# Pins
# ============================================================================
# Pins come from the table of release 1.4's view. The clocks and resets
# stand within this width in um of the north edge's middle.
set pin_table       constraints/mlse_top.pins.tsv
set centre_width    12.0

# ============================================================================
# Power grid
# ============================================================================
# M1 and M2 rails in the rows, M5 straps over the rows, M6 and M7 straps over
# the whole die joined to each tile's M5 straps, and an M8/M9 mesh that
# carries the supply pins. Straps of M8 and M9 as wide as these need 1 um
# between them over their length.
#
# With the twelve tiles' 99 mW drawn through it, a grid of M6 at 0.288 um,
# M7 at 21.6 um and M8 and M9 at 43.2 um dropped 5.6% at the tiles against the
# specification's 2%, spread over M6, M7 and M8. M6 is now at its widest
# width, M7, M8 and M9 twice as dense, for 1.85%. M5 stays narrow, since wider
# straps there blocked the top's wires to the tiles' south pins, and M6
# starts 5.4 um up, since its wider straps there did too.
#
# Judged over the sustained workload alone (153 mW), that grid read 2.74%. The
# drop then lay on the M7 straps that carried each tile's current 10 um to the
# nearest M8 straps, so an M8 pair now also runs over the middle of each row
# of tiles. The regular M8 straps start 14.76 um up, which leaves both pairs
# 3.8 um from their neighbours.
#
# At 870 ps the worst drop lay at the east end of the north strip of top
# logic, where the rails ran 9.4 um beyond the last M5 pair and the last VDD
# strap of M9 stood 19 um away, since the next one fell outside the die. M5
# now starts 1 um in, which gives 28 pairs and ends the rails within 0.3 um
# of a pair, and M9 at 8.1 um, which puts a pair of both nets 1.6 um from the
# east edge.
set rail_width        0.018
set strap_m5          {width 0.120 spacing 0.072 pitch 10.8 offset 1.0}
set strap_m6          {width 0.544 spacing 0.096 pitch 10.8 offset 5.4}
set strap_m7          {width 0.544 spacing 0.128 pitch 10.8 offset 5.4}
set strap_m8          {width 1.600 spacing 1.000 pitch 21.6 offset 14.76}
set strap_m9          {width 1.600 spacing 1.000 pitch 21.6 offset 8.1}

# The deck wants 45 nm between V6 cuts, and pdngen's own arrays on M8 and M9
# break the wires check, so both connections get a wider cut pitch
set cut_pitch_m6_m7   0.080
set cut_pitch_m7_m8   0.080
set cut_pitch_m8_m9   0.114

# ============================================================================
# Scan
# ============================================================================
# The two reset synchronizers' flops keep no scan, so that no chain starts
# or ends on a synchronizer stage
set scan_chain_limit 300
set scan_excluded    {u_clk_reset.stage* u_axi_reset.stage*}

# Behind the clock tree the chains of each clock are cut again along a walk
# of its tree. Stitched as strips across the band, each chain met about 90
# leaves on all branches of the tree, and 2,300 hold cells sat on links
# between leaves.
set scan_by_branch   1

# Behind the tree each chain's end drives its scan_out port through an AND
# gate with scan_en, so that the routes to the west edge stay at 0 in
# functional mode and are timed in shift alone. The gates come after the
# reorder, which leaves every stage up to the tree and the chains' order as
# they were.
set scan_gate_cell   AND2x2_ASAP7_75t_R
set scan_gate_count  172
set repair_stage_input 4_2_scan_gate

# ============================================================================
# Spare cells
# ============================================================================
# One row of islands along each row area, from the south: the strip below
# the tiles and the channel between the tile rows, where the crossing wires
# get their buffers, and the band. The spare flops take clk, behind a gate
# in each column for the channel and the strip.
set spare_stage_input 2_floorplan
set spare_grids       {{9 1} {9 1} {20 1}}
set spare_clock       clk
set spare_block_halo  $tile_halo

# The register file gets flops of its own on axi_clk, on sites chosen after
# global placement so that every one of its cells lies within the cover
# reach in um, which leaves 4 um of the specification's 20 um for later
# moves. Candidate sites stand about the pitch in um apart.
set spare_cover_clock axi_clk
set spare_cover_unit  u_regs.*
set spare_cover_name  spare_axi
set spare_cover_reach 16.0
set spare_cover_pitch 1.0

# Behind their clock gate, register-file spare flops within this reach in
# um of their group's centre share a leaf there
set spare_cover_leaf_reach 20.0

# ============================================================================
# Placement
# ============================================================================
set place_density    0.60

# The band's broadcast nets to the column registers run up to 135 um. Their
# placed estimates met the slew limit, but extracted after routing they
# reached 480 ps at SS, so nets over this length in um get repeaters.
set max_wire_length  100
set place_stage_input 3_2_spare_cells

# ============================================================================
# Clock tree
# ============================================================================
# Estimates take clock wires at M7's values. On a routed top they came
# within 5 ps of the extracted arrivals on average, where M5's were 27 ps late
# on clk and 8 ps on axi_clk.
set clock_wire_layer M7
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew   30

# Part in front of the clock gates
# It runs in idle. Column taps are sized to balance the tiles, and so are
# the cells in front of the tiles of each row. Leaves are sized by their
# clock pins (most pins, cell), for groups of pins whose registers lie within
# the spread in ps behind them.
set clock_tap_cells  {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                      BUFx16f_ASAP7_75t_L}
set clock_row_cells  {BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
                      HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L}
set clock_leaf_cells {4 BUFx4_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 24 BUFx12f_ASAP7_75t_L}
set clock_group_spread 8
set clock_group_size 24

# Driver at each column's tap of the wires down to the spare flops' leaves
# in the channel and the strip below the tiles, and at the axi_clk root of
# those to the register file's spare flops
set clock_far_driver BUFx12f_ASAP7_75t_L

# Gate in front of each driver, enabled by the column's reset register (the
# column number in the name), or at axi_clk by the last stage of its reset
# synchronizer
set clock_far_gate     ICGx1_ASAP7_75t_L
set clock_far_enable   {u_fanout.column_reset_n\[%d\]*}
set clock_spare_enable {u_axi_reset.stage2*}

# The constraints' late derate, which the tiles' insertion delay from their
# views takes as the band's cells do
set clock_late_derate 1.05

# The kit's delay cells make the lines in front of the leaves. One holds as
# long as three to five buffers for a fifth of a large buffer's energy.
# Lines grow in steps of their nominal delays at SS in ps, up to a number of
# cells for each step, and the last two cells in front of each leaf are then
# chosen again from the trim cells, within the tolerance in ps. A small
# buffer is the shortest step: with the delay cells alone, a leaf that
# needed less than half of 34 ps got no cell, and leaves stood up to 16 ps
# from the aim.
set clock_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                       HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set clock_delay_steps {HB4xp67_ASAP7_75t_L 95 HB3xp67_ASAP7_75t_L 73 HB2xp67_ASAP7_75t_L 53
                       HB1xp67_ASAP7_75t_L 34 BUFx4f_ASAP7_75t_SL 17}
set clock_line_cells  6
set clock_trim_cells  {BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L
                       HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L
                       HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L}
set clock_line_tolerance 5
set clock_trim_rounds    3

# ============================================================================
# Timing repair
# ============================================================================
# The port budgets' reference register changes with the parasitics, and the
# flow picked one 7 ps later than sign-off's on the scan outputs of the far
# tiles, so the constraints are read again on each stage's wires
set constraints_on_wires 1

# Long scan links that met the slew limit on placed estimates missed it by
# up to 36% on routed wires, so repair behind the tree keeps this share of the
# limit, in percent, in hand
set slew_margin      30

# Flat timing with the tiles' netlists read the scan outputs of the far tiles
# a few ps worse than the views did, so setup repair keeps a margin
set setup_margin     10

# Hold repair in front of routing pads only the ends that miss. The ends
# that routing then takes under the routed margin (route_hold_margin) get
# their cells on the routed wires, so no margin is kept here (run records 18
# and 19).
set hold_margin      0

# The 60 ps hold uncertainty of axi_clk asks a few buffers of every short
# path in its domain, scan links among them
set hold_buffer_percent 40

# Power recovery on routed wires, timed on the parasitics that sign-off
# extracts: cells on paths with more setup slack than the margin, in ps,
# become RVT, in rounds at falling thresholds. The top's own paths lost at
# most 9.2 ps from the recovery's reading to the final layout, and flat
# timing and sign-off read them no more than 0.3 ps below the flow (record
# 27).
set route_recover_margin     10
set route_recover_thresholds {200 120 80 60 50}

# Hold on routed wires, with the parasitics that sign-off extracts, is
# repaired again in a session of the fast corner alone, which reads the port
# paths as flat timing does. Every end keeps the 2 ps that routing the
# new cells takes (record 28).
set route_hold_margin        2

# Port ends keep more. A port's hold counts from a reference register near
# the mean arrival, and another candidate within 1 ps of the mean moved the
# AXI inputs by 0.78 ps on release 2.1's layout but the AXI outputs by up
# to 14.06 ps, since the outputs share a long part of their clock path with
# some candidates and not with others. The AXI outputs keep that and the
# 2 ps of routing, the other ports 1 ps of reference change and the 2 ps
# (record 43).
set route_hold_port_margins {
    axi_outputs     16.1
    axi_inputs      3.0
    stream_inputs   3.0
    event_inputs    3.0
    stream_outputs  3.0
    event_outputs   3.0
    scan_inputs     3.0
    scan_outputs    3.0
}

# The scan inputs' 0 ps minimum left scan_in[158] into a register of
# u_count 8.0 ps of hold at FF but 1.6 ps at SS in sign-off and -1.1 ps in
# flat timing with the netlists, since that register's clock arrives later
# than the mean. Hold is therefore repaired again at the slow corner alone.
set route_hold_slow_ports 1

# Flat timing with the tiles' netlists read the worst end behind a tile
# output 1.92 ps below the tile views (13.48 against 15.40 ps, run 111), so
# the registers that tile outputs reach keep that and the 2 ps of routing
set route_hold_tile_output_margin 4.0

# Setup on routed wires is repaired again on the paths under this margin in
# ps, changing a few cells at a time
set route_setup_margin       0
# Paths to and from the tiles' pins keep their cells, since flat timing
# reads them with the tiles' netlists some ps worse than the views
set route_recover_skip_blocks 1

# Global routes are timed on estimates from the extraction rules, which
# read the clock trees within 4 ps of the final parasitics, where the
# platform's wire values read them 20 to 40 ps late
set route_estimate_rules 1

# Hold is repaired there before setup, since setup repair gave back all its
# work for hold slack when ends missed hold before it (record 43)
set route_hold_first 1

# On global routes the paths that fail setup are mostly the far tiles' scan
# outputs to the west edge, which need repeaters that a repair of a few
# cells at a time did not add, so setup repair there may buffer
set route_setup_few_cells 0

# ============================================================================
# Routing
# ============================================================================
set signal_layers    M2-M7
set clock_layers     M4-M7

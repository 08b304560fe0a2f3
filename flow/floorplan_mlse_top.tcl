# ----------------------------------------------------------------------------
# floorplan_mlse_top.tcl  Top outline, tile array, taps and pins
# ----------------------------------------------------------------------------

# ============================================================================
# Outline
# ============================================================================
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![regexp $tile_index_pattern [string map {\\ {}} [$inst getName]] -> index]} {
            error "block [$inst getName] has no tile index"
        }
        dict set tiles $index $inst
    }
}
set tile_count  [dict size $tiles]
set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
set pitch_x  [round_up [expr {$tile_width + $channel}] $tile_grid_x]
set pitch_y  [round_up [expr {$tile_height + $channel}] $tile_grid_y]
set origin_x [round_up $west_margin $tile_grid_x]
set origin_y [round_up $south_margin $tile_grid_y]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]

set array_width  [expr {($tile_columns - 1) * $pitch_x + $tile_width}]
set array_height [expr {($tile_rows - 1) * $pitch_y + $tile_height}]
set die_width    [round_up [expr {$origin_x + $array_width + $east_margin}] $site_width]
set die_height   [round_up [expr {$origin_y + $array_height + $band_height + $north_margin}] $row_height]
set band_bottom  [expr {$origin_y + $array_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script
puts [format "die %.3f x %.3f um (%.2f:1), channels %.3f and %.3f um, band %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $channel_x $channel_y \
    [expr {$die_height - $band_bottom}]]

# ============================================================================
# Tile array
# ============================================================================
# Tile k stands in column k/2 and row k mod 2 from the south-west, so that
# the south edge carries the sample streams in tile order
dict for {index inst} $tiles {
    set column [expr {$index / 2}]
    set row    [expr {$index % 2}]
    set x [expr {$origin_x + $column * $pitch_x}]
    set y [expr {$origin_y + $row * $pitch_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Taps and rows
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $row_min_width

# Global placement keeps the top's logic out of the channel between the tile
# rows and the strip below them. The blockages are soft, so that the buffers
# of the wires crossing them are still placed there.
set channel_bottom [expr {$origin_y + $tile_height}]
create_blockage -soft -region [list $core_margin $channel_bottom \
    [expr {$die_width - $core_margin}] [expr {$channel_bottom + $channel_y}]]
create_blockage -soft -region [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] $origin_y]

# ============================================================================
# Pins
# ============================================================================
# Every signal pin stands where release 1.4's view put it, from the table
# that scripts/pin_table.py wrote from that view, and is fixed. The layout
# tool's pin placer follows the netlist, and after ECO 2 went into the RTL
# it moved 153 pins of the north, east and west edges within their regions.
set table [open $pin_table]
set placed 0
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string match "pin\t*" $line]} {
        continue
    }
    lassign [split $line \t] name layer x y width height
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "floorplan: $pin_table names $name, which is no port"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $table
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$port getName] has no place in $pin_table"
    }
}
puts "floorplan: $placed pins placed from $pin_table"

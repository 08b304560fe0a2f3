# ----------------------------------------------------------------------------
# floorplan_mlse_tile.tcl  Tile outline, taps and pins by edge
# ----------------------------------------------------------------------------

# Outline and rows
set die_width   [expr {$die_sites * $site_width}]
set die_height  [expr {$die_rows * $row_height}]
set core_left   [expr {$margin_sites * $site_width}]
set core_bottom [expr {$margin_rows * $row_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom \
                     [expr {$die_width - $core_left}] [expr {$die_height - $core_bottom}]]
puts "die [format %.3f $die_width] x [format %.3f $die_height] um"
source $tracks_script

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
# The sample stream enters on the south edge, below the FFE, in bit order
# within the middle of the edge. Everything else faces the top's band on the
# north edge.
set south_names {}
set north_names {}
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set bus $name
    set bit 0
    regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit
    if {$bus in $south_ports} {
        lappend south_names [list [lsearch $south_ports $bus] $bit $name]
    } else {
        lappend north_names $name
    }
}
set south_names [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $south_names]] {
    lindex $entry 2
}]
set south_left  [expr {$die_width / 2 - $south_width / 2}]
set south_right [expr {$die_width / 2 + $south_width / 2}]
set_io_pin_constraint -pin_names $south_names -region bottom:$south_left-$south_right
set_io_pin_constraint -pin_names $south_names -group -order
set_io_pin_constraint -pin_names $north_names -region top:*
set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ----------------------------------------------------------------------------
# floorplan_mlse_tile.tcl  Tile taps and pins by edge
# ----------------------------------------------------------------------------

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
# The sample stream enters on the south edge, below the FFE. Everything else
# faces the top's band on the north edge.
set south_names {}
set north_names {}
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    regsub {\[[0-9]+\]$} $name {} bus
    if {$bus in $south_ports} {
        lappend south_names $name
    } else {
        lappend north_names $name
    }
}
set_io_pin_constraint -pin_names $south_names -region bottom:*
set_io_pin_constraint -pin_names $north_names -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

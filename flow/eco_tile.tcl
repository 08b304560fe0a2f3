# ----------------------------------------------------------------------------
# eco_tile.tcl  Functional ECO on the tile's routed database
# ----------------------------------------------------------------------------

source flow/load.tcl

read_db $::env(ECO_FROM)
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Objects of the change
# ============================================================================
proc instance_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] instances match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: net [$net getName] has no driver"
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: pin $pin of [$inst getName] is not connected"
    }
    return $net
}

# ECO 1: ready_seen takes sample_ready & enable_q, so the gate in front of
# its D pin gains the registered enable as a third input
set ready_seen  [instance_named {u_segment.ready_seen*}]
set enable_q    [instance_named {enable_q*}]
set ready_gate  [driver_of [net_of $ready_seen D]]
if {[[$ready_gate getMaster] getName] ne "AND2x2_ASAP7_75t_L"} {
    error "ECO: [$ready_gate getName] in front of ready_seen is a [[$ready_gate getMaster] getName], not an AND2x2"
}

# The flop gives enable_q inverted (QN), and one inverter turns it back
set enable_net {}
foreach iterm [[net_of $enable_q QN] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
        set enable_net [net_of $inst Y]
        break
    }
}
if {$enable_net eq ""} {
    error "ECO: no inverter on the QN net of [$enable_q getName]"
}

# ============================================================================
# Change
# ============================================================================
# The AND3x1 has the AND2x2's footprint, so it takes the old cell's name and
# place and nothing else moves
global_route -start_incremental

set name        [$ready_gate getName]
set location    [$ready_gate getLocation]
set orientation [$ready_gate getOrient]
set input_a     [net_of $ready_gate A]
set input_b     [net_of $ready_gate B]
set output      [net_of $ready_gate Y]
set touched     [list $input_a $input_b $output $enable_net]
odb::dbInst_destroy $ready_gate

set new_gate [odb::dbInst_create $block [$db findMaster AND3x1_ASAP7_75t_L] $name]
$new_gate setOrient $orientation
$new_gate setLocation {*}$location
$new_gate setPlacementStatus PLACED
[$new_gate findITerm A] connect $input_a
[$new_gate findITerm B] connect $input_b
[$new_gate findITerm C] connect $enable_net
[$new_gate findITerm Y] connect $output
global_connect
puts "ECO: [$new_gate getName] is now AND3x1 ([$input_a getName], [$input_b getName], [$enable_net getName]) -> [$output getName]"

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ============================================================================
# Routing
# ============================================================================
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_route_drc.rpt
check_placement

save_stage 6_1_fill

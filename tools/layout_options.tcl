# ----------------------------------------------------------------------------
# layout_options.tcl  laypnr options that OpenROAD lacks
# ----------------------------------------------------------------------------
# Sourced by flow/load.tcl after the level's settings. The flow expands each
# list at the end of an OpenROAD command, so a tool that takes OpenROAD's
# options alone leaves every list empty.

# ============================================================================
# Global placement
# ============================================================================
set place_options {-random_seed 1}

# ============================================================================
# Clock tree
# ============================================================================
# Without a bound, laypnr's tree builder trades skew for data-path slack.
# The slew aim is passed only where the level's settings give one.
set clock_tree_options [list -max_skew $clock_max_skew]
if {[info exists clock_max_slew]} {
    lappend clock_tree_options -max_slew $clock_max_slew
}

# ============================================================================
# Timing repair
# ============================================================================
# Setup repair behind the tree and on routed wires, a few cells at a time
set setup_repair_options {-few_cells}

# Setup repair on global routes, as the level's settings choose
set route_setup_options {}
if {$route_setup_few_cells} {
    set route_setup_options $setup_repair_options
}

# Hold repair pads only the ends that miss the margin
set hold_repair_options {-hold_missed_only}

# ============================================================================
# Timer
# ============================================================================
# laypnr's timer adds delay to a gate where it takes several of its inputs
# to switch together. The kit's Liberty is characterized one switching input
# at a time, as OpenROAD reads it, so flat timing turns this off.
proc time_inputs_alone {} {
    set_joint_inputs 0
}

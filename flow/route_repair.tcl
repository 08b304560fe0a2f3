# ----------------------------------------------------------------------------
# route_repair.tcl  Power recovery and hold repair on routed wires
# ----------------------------------------------------------------------------
# Both are timed on the parasitics that sign-off extracts (flow/extract.tcl).
#
# The setup slack that routing leaves goes to power first
# (flow/vt_recover.tcl). An RVT cell has the footprint and pins of its LVT
# twin, so the swap needs no new routes.
#
# Slew, setup and hold are then repaired again where they miss. On
# the top's global routes, the stream inputs into the tiles read 10 ps more
# hold slack on the mean than on the routed wires, and up to 21 ps more, so a
# few ends that global routing passed miss on the routed layout. The cells
# that this adds, and those that legalisation moves, get new routes.
#
# Hold is repaired in a session of the fast corner alone. The port budgets
# count from the register nearest the mean clock arrival, and with both
# corners loaded that is the register nearest both corners' means. At the top
# it was a register of the free-running axi_clk tree, which shares more of
# the tree with the AXI output registers than the register that the fast
# corner alone, sign-off and flat timing take, and read the AXI outputs up to
# 14 ps above them. The stage therefore runs in three sessions, chosen by
# ROUTE_REPAIR_PART: power, slew and setup at both corners, then hold at the
# fast corner, then setup again at both, since hold repair sees no slow corner.

source flow/load.tcl

set part setup
if {[info exists ::env(ROUTE_REPAIR_PART)]} {
    set part $::env(ROUTE_REPAIR_PART)
}

proc extract_stage {name} {
    exec env FLOW_LEVEL=$::level FLOW_BUILD=$::build EXTRACT_DEF=$::build/$name.def EXTRACT_SPEF=$::build/$name.spef \
        openroad -no_init -no_splash -threads $::threads -exit flow/extract.tcl >& $::build/logs/${name}_extract.log
}

proc read_stage_parasitics {name} {
    set spef $::build/$name.spef
    read_spef $spef
    read_constraints_on_wires [list read_spef $spef]
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

# Nets of new, moved and resized cells lose their wires and are routed again
proc route_changed {places} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {![dict exists $places $name] || [dict get $places $name] ne $place} {
            lappend changed $inst
        }
    }
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "route repair: [llength $changed] cells new, moved or resized, [dict size $nets] nets routed again"

    if {[dict size $nets]} {
        lassign [split $::signal_layers -] bottom_layer top_layer
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $::build/reports/5_2_route_repair_drc.rpt
    }
}

proc run_part {name corners} {
    exec env ROUTE_REPAIR_PART=$name FLOW_CORNERS=$corners \
        [info nameofexecutable] -no_init -no_splash -threads $::threads -exit flow/route_repair.tcl \
        >& $::build/logs/5_2_route_repair_$name.log
}

proc setup_slack {} {
    sta::time_sta_ui [sta::worst_slack_cmd max]
}

# The slew limit first, which a long scan link broke on the routed top: a
# buffer halfway along the wire to each load pin over the limit. The layout
# tool's repair_design, tried here, resized 1,244 cells for 129 misses that
# its estimates saw on new wires, and took 21.7 ps of setup. Then setup, on
# the few paths that routing took under the margin.
set slew_buffer BUFx4_ASAP7_75t_L
proc repair_routed_slew {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set inserted 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            continue
        }
        regsub -all {[][$]} $pin {\\&} pattern
        set load [get_pins $pattern]
        if {[llength $load] != 1 || [get_property $load direction] ne "input"} {
            puts "route repair: slew at $pin left to sign-off, not a single input pin"
            continue
        }
        set load_inst [sta::sta_to_db_inst [$load instance]]
        set driver {}
        foreach iterm [[[$load_inst findITerm [get_property $load lib_pin_name]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            puts "route repair: slew at $pin left to sign-off, no driving cell"
            continue
        }
        lassign [$driver getLocation] x0 y0
        lassign [$load_inst getLocation] x1 y1
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $::slew_buffer -load_pins $load -location [list $x $y] -buffer_name slew_fix
        incr inserted
    }
    puts "route repair: [llength [regexp -all -inline {\(VIOLATED\)} $text]] slew misses, $inserted buffers inserted"
}

# ============================================================================
# Power, slew and setup, at both corners
# ============================================================================
if {$part eq "setup"} {
    open_stage 5_route propagated
    extract_stage 5_route
    read_stage_parasitics 5_route

    if {$route_recover_margin ne ""} {
        source flow/vt_recover.tcl
        vt_recover $route_recover_margin $route_recover_thresholds {} $route_recover_skip_blocks
    }

    set places [cell_places]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    repair_routed_slew
    repair_timing -setup -setup_margin $route_setup_margin {*}$setup_repair_options
    detailed_placement
    check_placement
    route_changed $places

    save_stage 5_2_route_repair_setup
    extract_stage 5_2_route_repair_setup
    read_stage_parasitics 5_2_route_repair_setup
    set ::env(ROUTE_REPAIR_SETUP) [setup_slack]

    run_part hold fast
    run_part timing $corners
}

# ============================================================================
# Hold, at the fast corner alone
# ============================================================================
if {$part eq "hold"} {
    open_stage 5_2_route_repair_setup propagated
    read_stage_parasitics 5_2_route_repair_setup

    set places [cell_places]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
    set_dont_use $hold_delay_cells
    detailed_placement
    check_placement
    route_changed $places

    save_stage 5_2_route_repair
    extract_stage 5_2_route_repair
    read_stage_parasitics 5_2_route_repair
    report_checks -path_delay min -group_path_count 10 -format end > $build/reports/5_2_route_repair.hold.txt
    puts "route repair: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps at the fast corner alone"
}

# ============================================================================
# Setup again, at both corners
# ============================================================================
# Hold repair guards the setup slack of the fast corner only, so a delay cell
# can take a path under the margin at the slow corner. The stage stops there
# rather than leave the loss to sign-off.
if {$part eq "timing"} {
    open_stage 5_2_route_repair propagated
    read_stage_parasitics 5_2_route_repair
    report_stage 5_2_route_repair

    set before $::env(ROUTE_REPAIR_SETUP)
    set after [setup_slack]
    puts "route repair: setup [format %.1f $after] ps at the slow corner after hold repair, [format %.1f $before] ps before"
    if {$after < $route_setup_margin && $after < $before} {
        error "route repair: hold repair took setup at the slow corner from [format %.1f $before] to [format %.1f $after] ps"
    }
}

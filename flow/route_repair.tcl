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
# fast corner (and, where the level's settings ask, at the slow corner
# alone), then setup again at both, since hold repair sees no slow corner.
#
# Where that last session finds an end under its own setup margin (the
# level's register and output margins, else the routed margin), the hold
# cells that put their paths there are taken back, and each hold end behind
# them gets delay cells at its own input pin instead, within its setup room
# at SS. A further session of the fast corner alone judges the hold of those
# ends.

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

# Nets of new, moved and resized cells lose their wires and are routed again,
# with any other nets given
proc route_changed {places {more_nets {}}} {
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
    foreach net $more_nets {
        dict set nets [$net getName] $net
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

# Setup margin of an end: the level's own margin for its register or output
# where the SLVT step gives one, else the routed setup margin
source flow/vt_recover.tcl
proc end_setup_margin {name} {
    set margin ""
    set slash [string last / $name]
    if {$slash < 0 && [info exists ::route_vt_output_margins]} {
        set margin [vt_register_margin $name $::route_vt_output_margins]
    } elseif {$slash >= 0 && [info exists ::route_vt_setup_margins]} {
        set margin [vt_register_margin [string range $name 0 [expr {$slash - 1}]] $::route_vt_setup_margins]
    }
    expr {$margin eq "" ? $::route_setup_margin : $margin}
}

proc largest_setup_margin {} {
    set largest $::route_setup_margin
    foreach table {route_vt_setup_margins route_vt_output_margins} {
        if {[info exists ::$table]} {
            foreach {pattern margin} [set ::$table] {
                set largest [expr {max($largest, $margin)}]
            }
        }
    }
    return $largest
}

# Least setup slack over the ends' own margins, through a pin or over the
# design; ends beyond every margin are not read
proc setup_gap {{through ""}} {
    set largest [largest_setup_margin]
    set options [list -path_delay max -slack_max $largest -group_path_count 100000 -endpoint_path_count 1]
    if {$through ne ""} {
        lappend options -through $through
    }
    set gap ""
    foreach path [find_timing_paths {*}$options] {
        set end [get_full_name [get_property $path endpoint]]
        set path_gap [expr {[get_property $path slack] - [end_setup_margin $end]}]
        if {$gap eq "" || $path_gap < $gap} {
            set gap $path_gap
        }
    }
    if {$gap eq ""} {
        set gap [expr {$through eq "" ? [setup_slack] - $largest : $largest}]
    }
    return $gap
}

# Pin or port of a timing end by its full name
proc end_object {name} {
    regsub -all {[][$\\]} $name {\\&} pattern
    set object [get_pins -quiet $pattern]
    if {![llength $object]} {
        set object [get_ports -quiet $pattern]
    }
    if {[llength $object] != 1} {
        error "route repair: no single pin or port $name"
    }
    return $object
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "route repair: [$inst getName] has no output"
}

# The database keeps the escapes of bus brackets in flat names, the timer not
proc output_pin {inst} {
    end_object [string map {\\ {}} [$inst getName]]/[[[output_iterm $inst] getMTerm] getName]
}

# Ends keep a hold margin of their class. Repair pads every end to
# route_hold_margin, so in the sessions that judge hold each port group's
# earliest delay (0 in the constraints) is moved by the rest of its margin,
# and the registers that tile outputs reach take the rest of theirs as
# hold uncertainty on their clock pins.
proc hold_class_margins {} {
    if {[info exists ::route_hold_port_margins]} {
        foreach {group margin} $::route_hold_port_margins {
            if {![info exists ::$group] || ![llength [set ::$group]]} {
                error "route repair: the constraints give no port group $group"
            }
            set ports [set ::$group]
            set outside [expr {[string match axi_* $group] ? $::axi_clk_outside : $::clk_outside}]
            set extra [expr {$margin - $::route_hold_margin}]
            if {[get_property [lindex $ports 0] direction] eq "input"} {
                set_input_delay {*}$outside -min [expr {-$extra}] $ports
            } else {
                set_output_delay {*}$outside -min [expr {-$extra}] $ports
            }
        }
    }
    if {[info exists ::route_hold_tile_output_margin]} {
        set extra [expr {$::route_hold_tile_output_margin - $::route_hold_margin}]
        set outputs [get_pins -of_objects [get_cells -filter "ref_name == mlse_tile" *] -filter "direction == output"]
        if {![llength $outputs]} {
            error "route repair: no tile output pin"
        }
        set clock_pins [dict create]
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            if {[get_property $pin is_port]} {
                continue
            }
            foreach clock_pin [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock"] {
                dict set clock_pins [get_full_name $clock_pin] $clock_pin
            }
        }
        dict for {name clock_pin} $clock_pins {
            set clocks [lmap object [get_property $clock_pin clocks] { get_name $object }]
            if {$clocks ne "clk"} {
                error "route repair: $name behind a tile output is clocked by $clocks, not clk alone"
            }
            set_clock_uncertainty -hold [expr {$::clk_hold_uncertainty + $extra}] $clock_pin
        }
        puts "route repair: [dict size $clock_pins] registers behind tile outputs keep $::route_hold_tile_output_margin ps of hold"
    }
}

proc read_figures {path} {
    set figures [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        dict set figures [lindex $line 0] [lindex $line 1]
    }
    close $file
    return $figures
}

# The slew limit first, which a long scan link broke on the routed top: a
# buffer halfway along the wire to each load pin over the limit. The layout
# tool's repair_design, tried here, resized 1,244 cells for 129 misses that
# its estimates saw on new wires, and took 21.7 ps of setup. Then setup, on
# the few paths that routing took under the margin.
set slew_buffer BUFx4_ASAP7_75t_L
set tie_count   0
proc repair_routed_slew {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set inserted 0
    set tied 0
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

        # A constant pin gets a tie cell of its own beside it. A buffer on
        # the tie's net loads the weak tie cell further, so that its loads
        # left unbuffered and the new buffers' inputs then miss the limit.
        if {[string match CORE_TIE* [[$driver getMaster] getType]]} {
            set load_iterm [$load_inst findITerm [get_property $load lib_pin_name]]
            if {[[$load_iterm getNet] isDoNotTouch]} {
                puts "route repair: slew at $pin left to sign-off, dont_touch tie net"
                continue
            }
            set name tie_fix[incr ::tie_count]
            while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
                set name tie_fix[incr ::tie_count]
            }
            set tie [odb::dbInst_create $block [$driver getMaster] $name]
            $tie setLocation $x1 $y1
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            $load_iterm disconnect
            $load_iterm connect $net
            [output_iterm $tie] connect $net
            incr tied
            continue
        }

        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $::slew_buffer -load_pins $load -location [list $x $y] -buffer_name slew_fix
        incr inserted
    }
    puts "route repair: [llength [regexp -all -inline {\(VIOLATED\)} $text]] slew misses, $inserted buffers inserted,\
        $tied constant pins given a tie cell of their own"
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
    run_part reading $corners
    run_part hold fast
    if {[info exists route_hold_slow_ports] && $route_hold_slow_ports} {
        run_part hold_slow slow
    }
    run_part timing $corners
}

# ============================================================================
# Setup before hold repair, read in a session of its own
# ============================================================================
# The session that repaired setup reads its own database up to 2.1 ps above a
# new session on the same files (scan_out[2] of the tile, -18.6 against
# -20.7 ps), so the check after hold repair compares two new sessions.
if {$part eq "reading"} {
    open_stage 5_2_route_repair_setup propagated
    read_stage_parasitics 5_2_route_repair_setup
    set file [open $build/5_2_route_repair_setup.slack w]
    puts $file [setup_gap]
    close $file
}

# ============================================================================
# Hold, at the fast corner alone
# ============================================================================
if {$part eq "hold"} {
    open_stage 5_2_route_repair_setup propagated
    read_stage_parasitics 5_2_route_repair_setup
    hold_class_margins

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
# Hold again, at the slow corner alone
# ============================================================================
# An input port with a 0 ps minimum can read less hold slack at SS than at
# FF where its register's clock arrives later than the mean: the gap from
# the mean grows with the slow corner's delays, and the port's own path is
# short. The level's settings ask for this session where its ports need it;
# the port and class margins are those of the fast session.
if {$part eq "hold_slow"} {
    open_stage 5_2_route_repair propagated
    read_stage_parasitics 5_2_route_repair
    hold_class_margins
    puts "route repair: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps at the slow corner alone, before"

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
    report_checks -path_delay min -group_path_count 10 -format end > $build/reports/5_2_route_repair.hold_slow.txt
    puts "route repair: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps at the slow corner alone"
}

# ============================================================================
# Hold of given ends, at the fast corner alone
# ============================================================================
if {$part eq "hold_ends"} {
    open_stage 5_2_route_repair propagated
    read_stage_parasitics 5_2_route_repair
    hold_class_margins

    set names [open $build/5_2_route_repair.ends]
    set figures [open $build/5_2_route_repair.ends_hold w]
    while {[gets $names name] >= 0} {
        puts $figures [list $name [get_property [end_object $name] slack_min]]
    }
    close $names
    close $figures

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

    set file [open $build/5_2_route_repair_setup.slack]
    set before [string trim [read $file]]
    close $file
    set after [setup_gap]
    puts "route repair: setup [format %.1f $after] ps over the ends' margins at the slow corner after hold repair, [format %.1f $before] ps before"

    # Hold cells that took an end under the setup margin: the buffers that the
    # hold session added, and the cells that it resized, which its input
    # database holds with another master. On run 88's layout the repair made
    # a buffer on a shared AXI address input a delay cell, 43 ps at SS.
    set takeback {}
    set restore [dict create]
    if {$after < 0} {
        set earlier [dict create]
        set def [open $build/5_2_route_repair_setup.def]
        set inside 0
        while {[gets $def line] >= 0} {
            if {[string match "COMPONENTS *" $line]} {
                set inside 1
            } elseif {[string match "END COMPONENTS*" $line]} {
                break
            } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
                dict set earlier $name $master
            }
        }
        close $def
        if {![dict size $earlier]} {
            error "route repair: no components in $build/5_2_route_repair_setup.def"
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[dict exists $earlier [$inst getName]]} {
                set master [dict get $earlier [$inst getName]]
                if {$master ne [[$inst getMaster] getName] && [setup_gap [output_pin $inst]] < 0} {
                    dict set restore $inst $master
                }
                continue
            }
            set inputs 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    incr inputs
                }
            }
            if {$inputs == 1 && [setup_gap [output_pin $inst]] < 0} {
                lappend takeback $inst
            }
        }
    }

    if {[llength $takeback] || [dict size $restore]} {
        set after_hold $after
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set report [open $build/reports/5_2_route_repair_takeback.txt w]
        puts $report "Hold cells taken back, with the setup slack at SS through each (ps)"
        foreach inst $takeback {
            puts $report [format "  %-40s %-24s %8.2f  removed" [$inst getName] [[$inst getMaster] getName] \
                [get_property [output_pin $inst] slack_max]]
        }
        dict for {inst master} $restore {
            puts $report [format "  %-40s %-24s %8.2f  back to %s" [$inst getName] [[$inst getMaster] getName] \
                [get_property [output_pin $inst] slack_max] $master]
        }

        # Hold ends behind the cells, their setup at SS and hold at FF alone
        set setup_before [dict create]
        foreach inst [concat $takeback [dict keys $restore]] {
            foreach path [find_timing_paths -path_delay min -scenes fast -through [output_pin $inst] \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set end [get_property $path endpoint]
                dict set setup_before [get_full_name $end] [get_property $end slack_max]
            }
        }
        set names [open $build/5_2_route_repair.ends w]
        puts $names [join [dict keys $setup_before] \n]
        close $names
        run_part hold_ends fast
        set hold_before [read_figures $build/5_2_route_repair.ends_hold]

        # Take back: each cell's input net takes over its loads
        set places [cell_places]
        set_routing_layers -signal $signal_layers -clock $clock_layers
        global_route -start_incremental
        set loads {}
        foreach inst $takeback {
            foreach iterm [[[output_iterm $inst] getNet] getITerms] {
                if {[$iterm getInst] ni $takeback && ![$iterm isOutputSignal]} {
                    lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                    break
                }
            }
        }
        if {[llength $takeback]} {
            remove_buffers [lmap inst $takeback {$inst getName}]
        }
        unset_dont_use $hold_delay_cells
        dict for {inst master} $restore {
            replace_cell [$inst getName] $master
        }
        set_dont_use $hold_delay_cells
        set merged {}
        foreach load $loads {
            lappend merged [[[$block findInst [lindex $load 0]] findITerm [lindex $load 1]] getNet]
        }
        detailed_placement
        check_placement
        route_changed $places [lsort -unique $merged]
        save_stage 5_2_route_repair
        extract_stage 5_2_route_repair
        read_stage_parasitics 5_2_route_repair
        set taken [setup_gap]
        puts "route repair: [llength $takeback] hold cells removed and [dict size $restore] resized back, setup [format %.1f $taken] ps over the ends' margins at the slow corner"

        # Delay cells at each short end's own pin, judged again at the fast
        # corner alone after routing. A cell's gain in hold is read in this
        # session, whose own hold figures differ from the fast corner alone.
        set branches [dict create]
        set listed [dict create]
        set rounds 0
        while 1 {
            run_part hold_ends fast
            set hold_now [read_figures $build/5_2_route_repair.ends_hold]
            if {!$rounds} {
                set hold_taken $hold_now
            }
            set short {}
            dict for {name hold} $hold_now {
                if {$hold < $route_hold_margin && ![dict exists $listed $name]} {
                    lappend short $name
                }
            }

            if {$rounds == 3} {
                break
            }

            # A branch that routing took under the setup margin gives back its last cell
            set giveback {}
            dict for {name cells} $branches {
                if {[llength $cells] && [get_property [end_object $name] slack_max] < [end_setup_margin $name]} {
                    lappend giveback [lindex $cells end]
                    dict set branches $name [lrange $cells 0 end-1]
                    dict set listed $name "branch delay over the setup room"
                }
            }
            if {![llength $short] && ![llength $giveback]} {
                break
            }
            incr rounds

            set places [cell_places]
            global_route -start_incremental
            if {[llength $giveback]} {
                remove_buffers $giveback
            }
            unset_dont_use $hold_delay_cells
            foreach name $short {
                if {[dict exists $listed $name]} {
                    continue
                }
                if {[string first / $name] < 0} {
                    dict set listed $name "port, no branch of its own"
                    continue
                }
                set end [end_object $name]
                if {[get_property $end slack_max] < [end_setup_margin $name]} {
                    dict set listed $name "no setup room"
                    continue
                }
                set need [expr {$route_hold_margin - [dict get $hold_now $name]}]
                set start [get_property $end slack_min]
                lassign [[sta::sta_to_db_inst [$end instance]] getLocation] x y
                set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                set cells {}
                if {[dict exists $branches $name]} {
                    set cells [dict get $branches $name]
                }
                set done 0
                while {!$done && [llength $cells] < 4} {
                    set inst [insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins $end \
                                  -location $location -buffer_name hold_branch]
                    set fitted ""
                    foreach cell $hold_delay_cells {
                        replace_cell $inst $cell
                        if {[get_property $end slack_max] < [end_setup_margin $name]} {
                            break
                        }
                        set fitted $cell
                        if {[get_property $end slack_min] - $start >= $need} {
                            set done 1
                            break
                        }
                    }
                    if {$fitted eq ""} {
                        remove_buffers [list [get_full_name $inst]]
                        dict set listed $name "branch delay over the setup room"
                        break
                    }
                    replace_cell $inst $fitted
                    lappend cells [get_full_name $inst]
                    if {!$done && $fitted ne [lindex $hold_delay_cells end]} {
                        dict set listed $name "branch delay over the setup room"
                        break
                    }
                }
                dict set branches $name $cells
            }
            set_dont_use $hold_delay_cells
            detailed_placement
            check_placement
            route_changed $places
            save_stage 5_2_route_repair
            extract_stage 5_2_route_repair
            read_stage_parasitics 5_2_route_repair
        }
        report_stage 5_2_route_repair

        # Figures of every end behind the cells taken back
        set after [setup_gap]
        set negative {}
        puts $report "\nEnds behind them: hold at FF alone before the take-back, after it and after the"
        puts $report "branch cells, and setup at SS before the take-back and after the branch cells (ps)"
        puts $report [format "  %-60s %8s %8s %8s %8s %8s  %s" end hold taken after setup after "branch cells"]
        dict for {name setup} $setup_before {
            puts $report [format "  %-60s %8.2f %8.2f %8.2f %8.2f %8.2f  %s" $name [dict get $hold_before $name] \
                [dict get $hold_taken $name] [dict get $hold_now $name] $setup [get_property [end_object $name] slack_max] \
                [expr {[dict exists $branches $name] && [llength [dict get $branches $name]] ? [join [dict get $branches $name]] : "-"}]]
        }
        puts $report "\nEnds that no branch of their own repairs ([dict size $listed])"
        dict for {name reason} $listed {
            set hold [dict get $hold_now $name]
            puts $report [format "  %-60s hold %8.2f -> %8.2f  setup %8.2f -> %8.2f  %s" $name \
                [dict get $hold_before $name] $hold [dict get $setup_before $name] \
                [get_property [end_object $name] slack_max] $reason]
            if {$hold < 0} {
                lappend negative $name
            }
        }
        puts $report [format "\nLeast setup at SS over the ends' own margins: %.2f ps before hold repair, %.2f after it, %.2f after the take-back" \
            $before $after_hold $after]
        close $report
        set branched [llength [lsearch -all -not -exact [dict values $branches] {}]]
        puts "route repair: setup [format %.1f $after] ps at the slow corner after the take-back, $branched ends on branches of their own, [dict size $listed] listed"
        if {[llength $negative]} {
            error "route repair: [llength $negative] listed ends keep negative hold at the fast corner alone, see $build/reports/5_2_route_repair_takeback.txt"
        }
    }

    if {$after < 0 && $after < $before} {
        error "route repair: hold repair took setup over the ends' margins at the slow corner from [format %.1f $before] to [format %.1f $after] ps"
    }
}

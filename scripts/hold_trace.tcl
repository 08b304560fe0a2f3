# ----------------------------------------------------------------------------
# hold_trace.tcl  Clock arrivals and hold misses of a top at global route
# ----------------------------------------------------------------------------
# FLOW_LEVEL, FLOW_BUILD and FLOW_THREADS as for the flow's steps. The
# session loads the fast corner alone. It opens the clock tree's database
# (4_cts), reads the clock arrivals of the registers and of the clock cells
# by group on placed wire estimates, routes it globally as the global route
# step does, and reads them again on the routes' estimates, with the
# platform's wire values and then with the extraction rules, together with
# the hold misses that the step's repair starts from, by the unit of their
# endpoint. With HOLD_TRACE_STAGE=6_final it reads the final layout on its
# extracted parasitics instead. The report goes to reports/hold_trace.txt
# (hold_trace_6_final.txt), or to HOLD_TRACE_REPORT.

set ::env(FLOW_CORNERS) fast
source flow/load.tcl

set stage 4_cts
if {[info exists ::env(HOLD_TRACE_STAGE)]} {
    set stage $::env(HOLD_TRACE_STAGE)
}
if {$stage ni {4_cts 6_final}} {
    error "hold trace: HOLD_TRACE_STAGE is 4_cts or 6_final, not $stage"
}
set inputs [list $build/$stage.odb {*}[block_libraries fast]]
if {$stage eq "6_final"} {
    lappend inputs $build/6_final.spef
}
foreach file $inputs {
    if {![file isfile $file]} {
        error "hold trace: missing input $file"
    }
}
if {![llength [block_libraries fast]]} {
    error "hold trace: $level holds no tile instance"
}
set report_file $build/reports/hold_trace.txt
if {$stage eq "6_final"} {
    set report_file $build/reports/hold_trace_6_final.txt
}
if {[info exists ::env(HOLD_TRACE_REPORT)]} {
    set report_file $::env(HOLD_TRACE_REPORT)
}
file delete -force $report_file
open_stage $stage propagated

# ============================================================================
# Groups of clock pins
# ============================================================================
# A register's group is its unit, with the fan-out unit's return registers
# (behind the column return gates) and the spare flops apart. The tiles'
# clock pins are a group of their own, read at the pin.
proc pin_group {pin} {
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {[get_property $inst ref_name] eq "mlse_tile"} {
        return "tile clock pins"
    }
    if {[regexp {^spare_axi_} $name]} {
        return "spare_axi flops"
    }
    if {[regexp {^spare_} $name]} {
        return "spare island flops"
    }
    if {[regexp {^u_fanout\.g_column\[[0-9]+\]\.return_} $name]} {
        return "u_fanout return"
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return other
}

proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "hold trace: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Clock pins of each clock by group, once, so that both readings take the
# same pins
set groups {}
foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict lappend groups "$clock\t[pin_group $pin]" $pin
    }
}
if {![dict size $groups]} {
    error "hold trace: no clocked register"
}

# Output pins of the free tree's cells by kind (root, column taps, row
# cells, leaves and the rest), and of the clock gates, read the same way
set tree_groups {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^(axi_clk|clk)_(root|column|row|leaf|far_drive|far_gated|far|spare_drive|spare_gated|delay)_[0-9]+$} \
             $name -> clock kind]} {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
    } elseif {[string match ICG* [$master getName]]} {
        set clock gate
        set kind [regsub -all {\[[0-9]+\]} [string map {\\ ""} $name] {[*]}]
        set output [$inst findITerm GCLK]
    } else {
        continue
    }
    if {$output eq "NULL"} {
        error "hold trace: no output on the clock cell $name"
    }
    dict lappend tree_groups "$clock\t$kind" [sta::find_pin "$name/[[$output getMTerm] getName]"]
}
if {![dict size $tree_groups]} {
    error "hold trace: no cell of the free tree found by name"
}

proc read_arrivals {label} {
    set lines {}
    foreach key [lsort [dict keys $::tree_groups]] {
        lassign [split $key "\t"] clock group
        set times {}
        foreach pin [dict get $::tree_groups $key] {
            lappend times [clock_arrival $pin]
        }
        lappend lines [format "%-8s %-20s %6d %8.1f %8.1f %8.1f  (cell outputs)" $clock [string range $group 0 19] \
            [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::max {*}$times]]
    }
    foreach key [lsort [dict keys $::groups]] {
        lassign [split $key "\t"] clock group
        set times {}
        set earliest ""
        set latest ""
        foreach pin [dict get $::groups $key] {
            set time [clock_arrival $pin]
            lappend times $time
            if {$earliest eq "" || $time < [lindex $earliest 0]} {
                set earliest [list $time [get_full_name $pin]]
            }
            if {$latest eq "" || $time > [lindex $latest 0]} {
                set latest [list $time [get_full_name $pin]]
            }
        }
        lappend lines [format "%-8s %-20s %6d %8.1f %8.1f %8.1f  %s  %s" $clock $group [llength $times] \
            [lindex $earliest 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $latest 0] \
            [lindex $earliest 1] [lindex $latest 1]]
    }
    set text "Clock arrivals at FF, $label, ps (mean of early and late rise)\n"
    append text [format "%-8s %-20s %6s %8s %8s %8s  %s  %s\n" clock group pins min mean max earliest latest]
    append text "[join $lines \n]\n"
    return $text
}

# Hold misses by the unit of their endpoint, and the worst
proc end_unit {pin} {
    if {[get_property $pin is_port]} {
        return ports
    }
    set inst [get_property $pin instance]
    if {[get_property $inst ref_name] eq "mlse_tile"} {
        return tiles
    }
    set name [get_full_name $inst]
    if {[regexp {^u_fanout\.g_column\[[0-9]+\]\.return_} $name]} {
        return "u_fanout return"
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^spare_} $name]} {
        return spare
    }
    return other
}

proc read_misses {label} {
    set counts {}
    set worst  {}
    set total  0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0.0] {
        set end   [get_property $path endpoint]
        set slack [get_property $path slack]
        set unit  [end_unit $end]
        dict incr counts $unit
        incr total
        if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
            dict set worst $unit [list $slack [get_full_name $end] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
    set text "Hold misses at FF, $label, by the unit of their endpoint\n"
    append text [format "%-20s %6s %8s  %s\n" unit ends worst "endpoint (startpoint)"]
    foreach unit [lsort [dict keys $counts]] {
        lassign [dict get $worst $unit] slack end start
        append text [format "%-20s %6d %8.1f  %s (%s)\n" $unit [dict get $counts $unit] $slack $end $start]
    }
    append text [format "%-20s %6d\n" total $total]
    return $text
}

# ============================================================================
# Readings
# ============================================================================
set readings {}
if {$stage eq "6_final"} {
    read_spef $build/6_final.spef
    read_constraints_on_wires [list read_spef $build/6_final.spef]
    lappend readings [read_arrivals "final layout, extracted parasitics"] \
        [read_misses "final layout, extracted parasitics"]
} else {
    estimate_parasitics -placement
    read_constraints_on_wires {estimate_parasitics -placement}
    set placed_label "clock tree stage, placed wire estimates"
    set placed [list [read_arrivals $placed_label] [read_misses $placed_label]]

    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route
    estimate_parasitics -global_routing
    read_constraints_on_wires {estimate_parasitics -global_routing}
    set routed_label "global routes' estimates before repair"
    set routed [list [read_arrivals $routed_label] [read_misses $routed_label]]

    # The same routes, estimated from the extraction rules that the final
    # parasitics come from
    set_extraction_rules_file $rc_rules
    estimate_parasitics -global_routing
    read_constraints_on_wires {estimate_parasitics -global_routing}
    set rules_label "global routes' estimates from the extraction rules"
    set rules [list [read_arrivals $rules_label] [read_misses $rules_label]]
    lappend readings [lindex $placed 0] [lindex $routed 0] [lindex $rules 0] \
        [lindex $placed 1] [lindex $routed 1] [lindex $rules 1]
}

set report [open $report_file.tmp w]
puts $report "Hold trace of $level from $stage, FF corner alone, flow constraints\n"
foreach text $readings {
    puts $report $text
}
close $report
file rename -force $report_file.tmp $report_file
puts "hold trace: report in $report_file"

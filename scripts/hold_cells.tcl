# ----------------------------------------------------------------------------
# hold_cells.tcl  Hold repair cells of a top layout by class
# ----------------------------------------------------------------------------
# FLOW_LEVEL, FLOW_BUILD and FLOW_THREADS as for the flow's steps. HOLD_STAGE
# names another stage behind the clock tree (default 6_final), which is then
# timed on placed wire estimates instead of the final parasitics.

set ::env(FLOW_CORNERS) fast
source flow/load.tcl

set stage 6_final
if {[info exists ::env(HOLD_STAGE)]} {
    set stage $::env(HOLD_STAGE)
}
set report_file $build/reports/hold_cells.txt
if {$stage ne "6_final"} {
    set report_file $build/reports/hold_cells_$stage.txt
}
file delete -force $report_file

# ============================================================================
# Layout at FF
# ============================================================================
if {![llength [block_libraries fast]]} {
    error "hold cells: $level holds no tile instance"
}
set inputs [list $build/$stage.odb {*}[block_libraries fast]]
if {$stage eq "6_final"} {
    lappend inputs $build/6_final.spef
    set parasitics [list read_spef $build/6_final.spef]
} else {
    set parasitics {estimate_parasitics -placement}
}
foreach file $inputs {
    if {![file isfile $file]} {
        error "hold cells: missing input $file"
    }
}
open_stage $stage propagated
{*}$parasitics
read_constraints_on_wires $parasitics

# ============================================================================
# Hold cells
# ============================================================================
# Hold repair names every cell it inserts hold<N>. Each must be a buffer or
# one of the kit's delay cells.
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    # The power recovery may have made it RVT
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} lvt_master
    if {$lvt_master ni $hold_delay_cells && ![string match BUF* $master]} {
        error "hold cells: [$inst getName] is a $master, neither a buffer nor a delay cell"
    }
    lappend hold_cells [$inst getName]
}
if {![llength $hold_cells]} {
    error "hold cells: $build/$stage.odb holds no hold repair cell"
}

# ============================================================================
# Tiles' own clock tree
# ============================================================================
# A tile's registers are clocked later than its clock pin by the tree inside
# it, which the FF view gives as the shortest and longest clock path by the
# slew at the pin. The middle of the two stands for the tile's registers.
set channel [open [lindex [block_libraries fast] 0]]
set view    [read $channel]
close $channel

proc view_table {type} {
    set table_pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $type]
    if {![regexp $table_pattern $::view -> template values]} {
        error "hold cells: no $type in the tile's FF view"
    }
    set index_pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $index_pattern $::view -> index]} {
        error "hold cells: no template $template in the tile's FF view"
    }
    list [split $index ,] [split $values ,]
}

proc table_value {table slew} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set shortest_path [view_table min_clock_tree_path]
set longest_path  [view_table max_clock_tree_path]

# ============================================================================
# Clock arrivals
# ============================================================================
# Rising-edge arrival midway between early and late, as the project's skew
# check takes it, plus the tree inside a tile
proc is_tile {pin} {
    expr {![get_property $pin is_port]
          && [get_property [get_property $pin instance] ref_name] eq "mlse_tile"}
}

proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "hold cells: no clock arrival at [get_full_name $pin]"
    }
    set time [expr {($early + $late) / 2.0}]
    if {[is_tile $pin]} {
        set slew [get_property $pin slew_max_rise]
        set time [expr {$time + ([table_value $::shortest_path $slew] + [table_value $::longest_path $slew]) / 2.0}]
    }
    return $time
}

# The clock pin behind a startpoint: the register's, or the tile's clock pin
proc launch_pin {start} {
    set cell [get_property $start instance]
    if {[is_tile $start]} {
        return [get_pins -of_objects $cell -filter "name == clk"]
    }
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $pin] != 1} {
        error "hold cells: no register clock pin behind [get_full_name $start]"
    }
    return $pin
}

# ============================================================================
# Classes
# ============================================================================
# Each cell is judged by the worst hold path through it. A class is taken in
# the order below, so a stream input into a tile counts at the tile pins.
set classes {
    scan      "scan links"
    tile_in   "tile pins"
    port      "top ports"
    crossing  "clk and axi_clk"
    tile_out  "tile outputs"
    register  "top registers"
}

proc classify {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock   [get_name [get_property $path endpoint_clock]]
    if {![get_property $end is_port] && [get_property $end lib_pin_name] eq "SI"
        && [get_property [get_property $end instance] ref_name] eq $::scan_flop} {
        return scan
    }
    if {[is_tile $end]} {
        return tile_in
    }
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return port
    }
    if {$start_clock ne $end_clock} {
        return crossing
    }
    if {[is_tile $start]} {
        return tile_out
    }
    if {[get_property [get_property $start instance] is_sequential]} {
        return register
    }
    return ""
}

# Unit of an endpoint: the top's own module, or the tiles
proc unit {pin} {
    if {[get_property $pin is_port]} {
        return ports
    }
    if {[is_tile $pin]} {
        return tiles
    }
    set name [get_full_name [get_property $pin instance]]
    if {[regexp {^(u_[a-z]+)\.} $name -> module]} {
        return $module
    }
    return other
}

set unclassified {}
set counts    {}
set endpoints {}
set units     {}
set skews     {}
set worst     {}
foreach name $hold_cells {
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set best ""
    foreach path [find_timing_paths -path_delay min -through $input] {
        if {$best eq "" || [get_property $path slack] < [get_property $best slack]} {
            set best $path
        }
    }
    if {$best eq ""} {
        lappend unclassified "$name: no timed hold path through it"
        continue
    }
    set class [classify $best]
    if {$class eq ""} {
        lappend unclassified "$name: [get_full_name [get_property $best startpoint]] to\
            [get_full_name [get_property $best endpoint]] fits no class"
        continue
    }

    # Skew, capture minus launch
    set start [get_property $best startpoint]
    set end   [get_property $best endpoint]
    if {[get_property $start is_port]} {
        set launch [get_property [lindex [get_property $best points] 0] arrival]
        set launch_name [get_full_name $start]
    } else {
        set pin [launch_pin $start]
        set launch [clock_arrival $pin]
        set launch_name [get_full_name $pin]
    }
    set skew ""
    if {![get_property $end is_port]} {
        set capture_pin [get_property $best endpoint_clock_pin]
        set skew [expr {[clock_arrival $capture_pin] - $launch}]
    }

    dict incr counts $class
    dict set endpoints $class [get_full_name $end] 1
    dict incr units $class,[unit $end]
    if {$skew ne ""} {
        dict lappend skews $class $skew
        if {![dict exists $worst $class] || $skew > [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $skew $launch_name [get_full_name $capture_pin]]
        }
    }
}

if {[llength $unclassified]} {
    foreach line [lrange $unclassified 0 19] {
        puts "hold cells: $line"
    }
    error "hold cells: [llength $unclassified] of [llength $hold_cells] cells not classified"
}

# ============================================================================
# Report
# ============================================================================
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set report [open $report_file.tmp w]
puts $report "Hold repair cells of $level at $stage, FF corner, flow constraints"
puts $report "Skew in ps: capture minus launch clock arrival at FF, midway between early and late, on the worst"
puts $report "hold path through each cell. A tile's registers count its own tree from the FF view. A top port"
puts $report "launches at its arrival; paths to output ports have no skew."
puts $report ""
puts $report [format "%-16s %6s %9s %10s %10s" class cells endpoints "worst skew" "mean skew"]
foreach {class label} $classes {
    if {![dict exists $counts $class]} {
        puts $report [format "%-16s %6d %9d %10s %10s" $label 0 0 - -]
        continue
    }
    set worst_skew -
    set mean_skew  -
    if {[dict exists $skews $class]} {
        set worst_skew [format %.1f [lindex [dict get $worst $class] 0]]
        set mean_skew  [format %.1f [mean [dict get $skews $class]]]
    }
    puts $report [format "%-16s %6d %9d %10s %10s" $label [dict get $counts $class] \
        [dict size [dict get $endpoints $class]] $worst_skew $mean_skew]
}
puts $report [format "%-16s %6d" total [llength $hold_cells]]

puts $report "\nWorst skew of each class, launch and capture clock pins"
foreach {class label} $classes {
    if {[dict exists $worst $class]} {
        lassign [dict get $worst $class] skew launch_name capture_name
        puts $report [format "%-16s %6.1f  %s  %s" $label $skew $launch_name $capture_name]
    }
}

puts $report "\nCells by the unit of their endpoint"
foreach {class label} $classes {
    set line {}
    foreach key [lsort [dict keys $units $class,*]] {
        lappend line "[lindex [split $key ,] 1] [dict get $units $key]"
    }
    if {[llength $line]} {
        puts $report [format "%-16s %s" $label [join $line ", "]]
    }
}
close $report
file rename -force $report_file.tmp $report_file
puts "hold cells: [llength $hold_cells] cells classified, report in $report_file"

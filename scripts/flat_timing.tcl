# ----------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold of the top across the tiles
# ----------------------------------------------------------------------------

source scripts/flat_design.tcl

set out  $::env(FLAT_OUT)
set name ${mode}_$corner_tag($corner)_$tiles
file mkdir $out
set figures [open $out/$name.figures w]

proc figure {key value} {
    puts $::figures "$key $value"
    puts [format "%-24s %s" $key $value]
}

proc picoseconds {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

figure tile_instances [llength $tile_instances]
figure clk_reference  [format %.2f [mean_clock_arrival clk]]

# ============================================================================
# Worst and total slack
# ============================================================================
figure setup_wns [picoseconds [sta::worst_slack_cmd max]]
figure setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
figure hold_wns  [picoseconds [sta::worst_slack_cmd min]]
figure hold_tns  [picoseconds [sta::total_negative_slack_cmd min]]

# ============================================================================
# Paths across the tile boundaries
# ============================================================================
# Into a tile through its data inputs, out of it through its outputs. The
# clock pin carries no data path.
set tile_inputs  {}
set tile_outputs {}
foreach instance $tile_instances {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property $pin name] ne "clk"} {
            lappend tile_inputs $pin
        }
    }
    lappend tile_outputs {*}[get_pins -of_objects $instance -filter "direction == output"]
}

set paths [open $out/$name.paths.txt w]
foreach {side check} {max setup min hold} {
    foreach {direction pins} [list into $tile_inputs out_of $tile_outputs] {
        set ends [find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 1]
        if {![llength $ends]} {
            error "no $check path $direction the tiles"
        }
        set worst [lindex $ends 0]
        set from  [get_full_name [get_property $worst startpoint]]
        set to    [get_full_name [get_property $worst endpoint]]
        figure ${check}_${direction}_tiles [format %.2f [get_property $worst slack]]
        figure ${check}_${direction}_path  "$from -> $to"
        with_output_to_variable report { report_checks -through $pins -path_delay $side -group_path_count 1 }
        puts $paths "Worst $check path $direction the tiles\n$report"
    }
}

# ============================================================================
# Worst endpoints and paths
# ============================================================================
foreach side {max min} {
    with_output_to_variable report { report_checks -path_delay $side -group_path_count 20 -format end }
    puts $paths $report
}
foreach side {max min} {
    with_output_to_variable report { report_checks -path_delay $side -group_path_count 1 -fields {slew capacitance fanout} }
    puts $paths $report
}
close $paths

puts $figures "complete 1"
close $figures

# ----------------------------------------------------------------------------
# clock_tree_mlse_top.tcl  Top trees of clk and axi_clk
# ----------------------------------------------------------------------------

# clk runs from its pin along the band and down each column to the tiles'
# clk pins. The builder counts each tile's own insertion delay from its
# timing view, so the tiles' registers and the band's meet at one latency.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# axi_clk matched to clk
# ============================================================================
# The axi_clk registers are held within axi_clock_match of the clk registers
# that they exchange data with, so that the paths between the domains need
# no large hold repair. Delay cells go in at the root of axi_clk's tree until
# the mean latencies are within half the limit.
proc mean_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers of clock "from" that send to clock "to", or of
# those of "to" that receive from "from"
proc crossing_registers {from to side} {
    set pins {}
    foreach end [find_timing_paths -from [all_registers -clock $from -clock_pins] \
                     -to [all_registers -clock $to -data_pins] \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {$side eq "from"} {
            lappend pins [get_full_name [get_property $end startpoint]]
        } else {
            lappend pins [get_full_name [get_property $end endpoint_clock_pin]]
        }
    }
    return [get_pins [lsort -unique $pins]]
}

set clk_pins [concat [crossing_registers axi_clk clk to] \
                     [crossing_registers clk axi_clk from]]
set axi_pins [get_pins -of_objects [all_registers -clock axi_clk -cells] \
                  -filter "is_register_clock == 1"]
if {![llength $clk_pins] || ![llength $axi_pins]} {
    error "axi_clk match: no registers between the clocks"
}

set root_net [get_nets -of_objects [get_ports axi_clk]]
set port_box [[[ord::get_db_block] findBTerm axi_clk] getBBox]
set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
set root_place [list [expr {double([$port_box xCenter]) / $dbu}] \
                     [expr {double([$port_box yMin]) / $dbu - 2.0}]]
for {set step 0} {$step < 40} {incr step} {
    set gap [expr {[mean_latency $clk_pins] - [mean_latency $axi_pins]}]
    puts [format "axi_clk match: clk registers %.1f ps later than axi_clk's" $gap]
    if {$gap <= $axi_clock_match / 2.0} {
        break
    }
    set buffer [insert_buffer -buffer_cell $axi_clock_delay -net $root_net \
                    -location $root_place -buffer_name axi_clk_delay -net_name axi_clk_root]
    set root_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    estimate_parasitics -placement
}
if {abs($gap) > $axi_clock_match} {
    error [format "axi_clk match: %.1f ps apart, more than %s ps" $gap $axi_clock_match]
}

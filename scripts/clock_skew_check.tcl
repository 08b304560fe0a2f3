# ----------------------------------------------------------------------------
# clock_skew_check.tcl  Clock arrival at registers between axi_clk and clk
# ----------------------------------------------------------------------------

source scripts/flat_design.tcl

set out  $::env(FLAT_OUT)
set name skew_$corner_tag($corner)
file mkdir $out
set figures [open $out/$name.figures w]

proc figure {key value} {
    puts $::figures "$key $value"
    puts [format "%-20s %s" $key $value]
}

# Rising-edge arrival midway between early and late, as the port budgets
# take it
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# ============================================================================
# Registers of clk
# ============================================================================
foreach pin [all_registers -data_pins] {
    set register_data([get_full_name $pin]) 1
}
foreach pin [all_registers -clock clk -data_pins] {
    set clk_data([get_full_name $pin]) 1
}
foreach pin [all_registers -clock clk -clock_pins] {
    set clk_clock([get_full_name $pin]) 1
}

# The clock pin that times an endpoint: the register's, or a clock gate's
# clock input where the endpoint is its enable
proc timing_clock_pin {endpoint} {
    set cell [get_property $endpoint instance]
    set pin  [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[llength $pin] == 1} {
        return $pin
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    error "no clock pin times [get_full_name $endpoint]"
}

# A cell without a clock pin whose outputs the mode holds constant ends a
# path but pairs with no register: in functional mode a scan output gate,
# whose other input is scan_en, ends the last flop's scan link
proc held_constant {endpoint} {
    set cell [get_property $endpoint instance]
    if {[llength [get_pins -of_objects $cell -filter "is_register_clock"]]} {
        return 0
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin $outputs {
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            return 0
        }
    }
    expr {[llength $outputs] > 0}
}

proc clock_names {pin} {
    lmap clock [get_property $pin clocks] { get_name $clock }
}

# ============================================================================
# Pairs across the domains
# ============================================================================
# An axi_clk register pairs with every clk register or clock gate that its
# outputs reach, and with every clk register that reaches its inputs
set pairs {}
foreach cell [all_registers -clock axi_clk -cells] {
    set axi_pin [get_full_name [get_pins -of_objects $cell -filter "is_register_clock"]]

    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach endpoint [get_fanout -from $outputs -endpoints_only] {
        set endpoint_name [get_full_name $endpoint]
        if {[get_property $endpoint is_port]} {
            continue
        }
        if {[info exists register_data($endpoint_name)] && ![info exists clk_data($endpoint_name)]} {
            continue
        }
        if {[held_constant $endpoint]} {
            continue
        }
        set clock_pin [timing_clock_pin $endpoint]
        set clocks    [clock_names $clock_pin]
        if {"clk" in $clocks} {
            dict set pairs $axi_pin [get_full_name $clock_pin] 1
        } elseif {$clocks ne "axi_clk"} {
            error "$endpoint_name is timed by neither clock: $clocks"
        }
    }

    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    foreach startpoint [get_fanin -to $inputs -startpoints_only] {
        set clk_pin [get_full_name $startpoint]
        if {[info exists clk_clock($clk_pin)]} {
            dict set pairs $axi_pin $clk_pin 1
        }
    }
}
if {![dict size $pairs]} {
    error "no register pair between axi_clk and clk"
}

# ============================================================================
# Arrivals and skew
# ============================================================================
set axi_arrivals {}
set clk_arrivals {}
set worst_skew -1
set pair_count 0
dict for {axi_pin clk_pins} $pairs {
    set axi_time [arrival [get_pins $axi_pin]]
    dict set axi_arrivals $axi_pin $axi_time
    foreach clk_pin [dict keys $clk_pins] {
        if {![dict exists $clk_arrivals $clk_pin]} {
            dict set clk_arrivals $clk_pin [arrival [get_pins $clk_pin]]
        }
        set skew [expr {[dict get $clk_arrivals $clk_pin] - $axi_time}]
        if {abs($skew) > $worst_skew} {
            set worst_skew [expr {abs($skew)}]
            set worst_pair "$axi_pin $clk_pin"
            set worst_sign [expr {$skew < 0 ? "clk earlier" : "clk later"}]
        }
        incr pair_count
    }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set axi_times [dict values $axi_arrivals]
set clk_times [dict values $clk_arrivals]
figure pairs         $pair_count
figure axi_registers [dict size $axi_arrivals]
figure clk_registers [dict size $clk_arrivals]
figure axi_mean      [format %.2f [mean $axi_times]]
figure clk_mean      [format %.2f [mean $clk_times]]
figure axi_spread    [format %.2f [expr {[tcl::mathfunc::max {*}$axi_times] - [tcl::mathfunc::min {*}$axi_times]}]]
figure clk_spread    [format %.2f [expr {[tcl::mathfunc::max {*}$clk_times] - [tcl::mathfunc::min {*}$clk_times]}]]
figure worst_skew    [format %.2f $worst_skew]
figure worst_pair    "$worst_pair ($worst_sign)"

# ============================================================================
# Every pair
# ============================================================================
set table [open $out/$name.pairs.txt w]
puts $table [format "%9s %9s %8s  %s" axi_clk clk skew "axi_clk register / clk register"]
dict for {axi_pin clk_pins} $pairs {
    foreach clk_pin [dict keys $clk_pins] {
        set axi_time [dict get $axi_arrivals $axi_pin]
        set clk_time [dict get $clk_arrivals $clk_pin]
        puts $table [format "%9.2f %9.2f %8.2f  %s %s" $axi_time $clk_time [expr {$clk_time - $axi_time}] $axi_pin $clk_pin]
    }
}
close $table

puts $figures "complete 1"
close $figures

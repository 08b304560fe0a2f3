# ----------------------------------------------------------------------------
# mlse_top.reference.tcl  Reference registers of the port budgets
# ----------------------------------------------------------------------------
# Sourced by the top's SDC after /opt/signoff/sdc.tcl. The budgets count from
# the mean clock arrival at the registers, and the timer takes that arrival
# from one reference register. A spare flop never serves: it hangs on a
# delay line of its own, which only aims at the mean, and a later change may
# reclock it.

proc reference_scenes {} {
    lmap scene [sta::scenes] {
        expr {[catch {$scene name} name] ? $scene : $name}
    }
}

# Rising-edge arrival of a register clock pin at each scene, midway between
# early and late
proc reference_arrivals {pin clock scenes} {
    if {[llength $scenes] == 1} {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "port reference: no arrival of $clock at [get_full_name $pin]"
        }
        return [list [expr {($early + $late) / 2.0}]]
    }
    set times {}
    foreach scene $scenes {
        with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "port reference: no arrival of $clock at [get_full_name $pin] in scene $scene"
        }
        lappend times [expr {($early + $late) / 2.0}]
    }
    return $times
}

proc is_spare_flop {pin} {
    string match spare_* [get_full_name [$pin instance]]
}

# Register clock pins of a clock on the paths of the given ports, spare
# flops and hardened blocks left out
proc port_registers {clock ports} {
    set clock_pins {}
    set cells {}
    foreach pin [concat [get_fanin -to [get_ports -quiet $ports] -startpoints_only -flat] \
                     [get_fanout -from [get_ports -quiet $ports] -endpoints_only -flat]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [$pin instance]
        set name [get_full_name $cell]
        if {[dict exists $cells $name] || [get_property $cell is_macro]} {
            continue
        }
        dict set cells $name 1
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
            if {$clock in [lmap object [get_property $clock_pin clocks] { get_name $object }]
                && ![is_spare_flop $clock_pin]} {
                lappend clock_pins $clock_pin
            }
        }
    }
    return $clock_pins
}

# '-clock CLOCK -reference_pin PIN' for the candidate nearest the mean of
# every register at every scene, '-clock CLOCK' before the tree
proc nearest_to_mean {clock candidates} {
    set scenes [reference_scenes]
    set means {}
    foreach scene $scenes {
        if {[llength $scenes] == 1} {
            lappend means [mean_clock_arrival $clock]
        } else {
            lappend means [mean_clock_arrival $clock $scene]
        }
    }
    set ranked {}
    foreach pin $candidates {
        set off 0.0
        foreach time [reference_arrivals $pin $clock $scenes] mean $means {
            set off [expr {max($off, abs($time - $mean))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "port reference: $clock has no candidate register"
    }
    return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}

# Reference for a clock's budgets. With ports, the candidates are the
# clock's port registers. Without, the register nearest the mean, unless
# that is a spare flop, when the other registers are ranked.
proc port_reference {clock {ports {}}} {
    set outside [at_mean_arrival $clock]
    if {[llength $outside] < 4} {
        return $outside
    }
    if {[llength $ports]} {
        return [nearest_to_mean $clock [port_registers $clock $ports]]
    }
    if {![is_spare_flop [lindex $outside 3]]} {
        return $outside
    }
    set candidates {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![is_spare_flop $pin] && ![get_property [$pin instance] is_macro]} {
            lappend candidates $pin
        }
    }
    return [nearest_to_mean $clock $candidates]
}

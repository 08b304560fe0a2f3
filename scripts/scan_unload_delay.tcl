# ----------------------------------------------------------------------------
# scan_unload_delay.tcl  Delay from scan_en to every scan output
# ----------------------------------------------------------------------------
# The first unload bit leaves each chain's gate when scan_en rises, a path
# that both sign-off modes hold constant. It is timed here unconstrained,
# with the tiles by their views, the port driver and load of the
# constraints and the late derate.

source scripts/flat_design.tcl

set report [open $::env(UNLOAD_OUT) w]
puts $report "port\tdelay_ps\tgate"
set worst ""
set ports [get_ports {scan_out[*]}]
foreach port $ports {
    set paths [find_timing_paths -unconstrained -from [get_ports scan_en] -to $port -path_delay max]
    if {[llength $paths] != 1} {
        error "scan unload: no path from scan_en to [get_full_name $port]"
    }
    set path  [lindex $paths 0]
    set delay [get_property $path arrival]
    set gate  ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string match scan_out_gate_* [get_full_name $pin]]} {
            set gate [get_full_name $pin]
        }
    }
    if {$gate eq ""} {
        error "scan unload: the path to [get_full_name $port] passes no scan output gate"
    }
    puts $report [format "%s\t%.2f\t%s" [get_full_name $port] $delay $gate]
    if {$worst eq "" || $delay > $worst} {
        set worst    $delay
        set worst_at [get_full_name $port]
    }
}
puts $report [format "worst\t%.2f\t%s" $worst $worst_at]
close $report
puts [format "scan unload: worst delay from scan_en to a scan output %.2f ps at %s, %d ports" $worst $worst_at [llength $ports]]

# ----------------------------------------------------------------------------
# axi_references.tcl  AXI port hold against each candidate reference
# ----------------------------------------------------------------------------
# FLOW_LEVEL, FLOW_BUILD and FLOW_THREADS as for the flow's steps. The final
# top is timed at FF alone in functional mode. Every AXI port register whose
# arrival lies within the window (AXI_REFERENCE_WINDOW, 1 ps) of the mean of
# axi_clk is taken as the budgets' reference in turn, and the hold slack of
# each AXI output and of each AXI input's worst path is read against it. The
# report goes to reports/axi_references.txt, or to AXI_REFERENCE_REPORT, and
# the outputs' readings against every candidate to a .tsv beside it.

set ::env(FLOW_CORNERS) fast
source flow/load.tcl

set window 1.0
if {[info exists ::env(AXI_REFERENCE_WINDOW)]} {
    set window $::env(AXI_REFERENCE_WINDOW)
}
set report_file $build/reports/axi_references.txt
if {[info exists ::env(AXI_REFERENCE_REPORT)]} {
    set report_file $::env(AXI_REFERENCE_REPORT)
}
file delete -force $report_file
foreach file [list $build/6_final.odb $build/6_final.spef {*}[block_libraries fast]] {
    if {![file isfile $file]} {
        error "axi references: missing input $file"
    }
}

read_db $build/6_final.odb
set_wire_values
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# ============================================================================
# Candidates
# ============================================================================
set mean   [mean_clock_arrival axi_clk]
set chosen [lindex $axi_clk_outside 3]
if {$chosen eq "" || [is_spare_flop $chosen]} {
    error "axi references: the constraints' axi_clk reference is [expr {$chosen eq "" ? "missing" : [get_full_name $chosen]}], not a port register"
}
set stock  [lindex [at_mean_arrival axi_clk] 3]
set candidates {}
foreach pin [port_registers axi_clk [concat $axi_inputs $axi_outputs]] {
    set time [lindex [reference_arrivals $pin axi_clk [reference_scenes]] 0]
    if {abs($time - $mean) <= $window} {
        lappend candidates [list [get_full_name $pin] $pin $time]
    }
}
if {![llength $candidates]} {
    error "axi references: no AXI port register within $window ps of the mean"
}
set candidates [lsort -index 0 $candidates]

set spares {}
foreach pin [all_registers -rise_clock [get_clocks axi_clk] -edge_triggered -clock_pins] {
    if {[is_spare_flop $pin]} {
        lappend spares [list [get_full_name $pin] [lindex [reference_arrivals $pin axi_clk [reference_scenes]] 0]]
    }
}

# ============================================================================
# Hold of every AXI port against each candidate
# ============================================================================
proc port_hold {} {
    set slacks {}
    foreach port [concat $::axi_outputs $::axi_inputs] {
        set worst ""
        if {[get_property $port direction] eq "output"} {
            set worst [get_property $port slack_min]
        } else {
            foreach path [find_timing_paths -from $port -path_delay min] {
                set worst [get_property $path slack]
            }
        }
        # Address bits below the word are not read, and constant responses
        # have no path
        if {$worst eq "" || [string match -nocase *inf* $worst]} {
            continue
        }
        if {![string is double -strict $worst]} {
            error "axi references: no hold path at [get_full_name $port]"
        }
        dict set slacks [get_full_name $port] $worst
    }
    return $slacks
}

set readings {}
foreach candidate $candidates {
    lassign $candidate name pin time
    set_input_delay  -clock axi_clk -reference_pin $pin -min 0 $axi_inputs
    set_output_delay -clock axi_clk -reference_pin $pin -min 0 $axi_outputs
    dict set readings $name [port_hold]
}
set_input_delay  {*}$axi_clk_outside -min 0 $axi_inputs
set_output_delay {*}$axi_clk_outside -min 0 $axi_outputs
set own [port_hold]

# ============================================================================
# Report
# ============================================================================
set report [open $report_file.tmp w]
puts $report "AXI port hold of $level at FF alone, functional mode, final parasitics (scripts/axi_references.tcl)"
puts $report [format "Mean arrival of axi_clk at its registers: %.2f ps" $mean]
puts $report "Reference of the constraints:     [get_full_name $chosen]"
puts $report "Register nearest the mean of all: [get_full_name $stock]"
puts $report "\nCandidates, AXI port registers within $window ps of the mean (ps from the mean)"
foreach candidate $candidates {
    lassign $candidate name pin time
    puts $report [format "  %-50s %+6.2f" $name [expr {$time - $mean}]]
}
puts $report "\nSpare flops on axi_clk, never candidates (ps from the mean)"
foreach spare $spares {
    puts $report [format "  %-50s %+6.2f" {*}[lreplace $spare 1 1 [expr {[lindex $spare 1] - $mean}]]]
}
puts $report "\nHold slack of each AXI port (ps): with the constraints' reference, the least and the most"
puts $report "over the candidates, and the constraints' reading less the least"
puts $report [format "  %-20s %8s %8s %8s %8s  %s" port own least most spread "least with"]
set widest 0.0
set widest_port ""
foreach port [lsort -dictionary [dict keys $own]] {
    set least ""
    set most ""
    foreach name [dict keys $readings] {
        set slack [dict get $readings $name $port]
        if {$least eq "" || $slack < $least} {
            set least $slack
            set least_name $name
        }
        if {$most eq "" || $slack > $most} {
            set most $slack
        }
    }
    set spread [expr {[dict get $own $port] - $least}]
    if {$spread > $widest} {
        set widest $spread
        set widest_port $port
    }
    puts $report [format "  %-20s %8.2f %8.2f %8.2f %8.2f  %s" $port [dict get $own $port] $least $most $spread $least_name]
}
set untimed [lmap port [concat $axi_outputs $axi_inputs] {
    expr {[dict exists $own [get_full_name $port]] ? [continue] : [get_full_name $port]}
}]
puts $report "\nAXI ports without a timed hold path: [expr {[llength $untimed] ? [join $untimed] : "none"}]"
puts $report [format "\nWidest drop from the constraints' reading to another candidate: %.2f ps (%s)" $widest $widest_port]
close $report
file rename -force $report_file.tmp $report_file

# Every AXI output's hold against every candidate, one row for each
set outputs {}
foreach name [lsort -dictionary [lmap port $axi_outputs {get_full_name $port}]] {
    if {[dict exists $own $name]} {
        lappend outputs $name
    }
}
set matrix [open [file rootname $report_file].tsv w]
puts $matrix "# Hold slack in ps at FF alone of each AXI output against each candidate reference, written by scripts/axi_references.tcl"
puts $matrix [join [concat reference offset_ps $outputs] "\t"]
foreach candidate $candidates {
    lassign $candidate name pin time
    set row [list $name [format %.2f [expr {$time - $mean}]]]
    foreach port $outputs {
        lappend row [format %.2f [dict get $readings $name $port]]
    }
    puts $matrix [join $row "\t"]
}
close $matrix
puts "axi references: [llength $candidates] candidates, widest drop [format %.2f $widest] ps, report in $report_file"

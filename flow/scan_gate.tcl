# ----------------------------------------------------------------------------
# scan_gate.tcl  Scan outputs gated by scan_en behind the tree
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 4_1_clock_tree propagated

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $scan_gate_cell]
if {$gate_master eq "NULL"} {
    error "scan gate: no cell $scan_gate_cell"
}

proc is_repeater {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# ============================================================================
# Chain ends
# ============================================================================
# From each port back through the repeaters that drive it alone. The end is
# the first driver that is not such a repeater: a tile's scan_out pin or the
# chain's last flop. Its net may also feed logic, so the gate takes over only
# the load that leads to the port.
set ends {}
foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> index]} {
        continue
    }
    set load $port
    set net [$port getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "scan gate: scan_out\[$index\] has no driver"
        }
        set inst [$driver getInst]
        if {![is_repeater $inst] || [load_count $net] != 1} {
            break
        }
        set load [$inst findITerm A]
        set net [$load getNet]
    }
    if {[is_repeater $inst]} {
        error "scan gate: scan_out\[$index\] starts at [$inst getName], which also drives other loads"
    }
    set pin [[$driver getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        if {![string match scan_out* $pin]} {
            error "scan gate: scan_out\[$index\] comes from [$inst getName]/$pin"
        }
        set enable [[$inst findITerm scan_en] getNet]
    } else {
        if {$pin ne "QN" || [$inst findITerm SE] eq "NULL"} {
            error "scan gate: scan_out\[$index\] comes from [$inst getName]/$pin"
        }
        set enable [[$inst findITerm SE] getNet]
    }
    if {$enable eq "NULL"} {
        error "scan gate: [$inst getName] has no scan_en net"
    }
    dict set ends $index [list $driver $net $load $enable]
}
if {[dict size $ends] != $scan_gate_count} {
    error "scan gate: [dict size $ends] scan outputs, $scan_gate_count expected"
}

# ============================================================================
# Gates
# ============================================================================
# Each gate takes the scan_en net of its end's own tile or flop and stands on
# the nearest free sites to the end: a tile's pins face the channel or the
# band.
set report [open $build/reports/scan_gates.tsv w]
puts $report "port\tgate\tchain_end\tscan_en_net\tgate_x_um\tgate_y_um\tdistance_um"
set dbu [$block getDbUnitsPerMicron]
foreach index [lsort -integer [dict keys $ends]] {
    lassign [dict get $ends $index] driver net load enable
    set name scan_out_gate_$index
    set gate [odb::dbInst_create $block $gate_master $name]
    set gated [odb::dbNet_create $block ${name}_y]

    $load disconnect
    $load connect $gated
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $gated

    set box [$driver getBBox]
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
        set y [expr {[[$inst getBBox] yMax] + round($tile_halo * $dbu)}]
    } else {
        set y [$box yMin]
    }
    $gate setLocation [$box xMin] $y
    $gate setPlacementStatus PLACED
}

detailed_placement
check_placement

foreach index [lsort -integer [dict keys $ends]] {
    lassign [dict get $ends $index] driver net load enable
    set gate [$block findInst scan_out_gate_$index]
    set end_box  [$driver getBBox]
    set gate_box [$gate getBBox]
    set distance [expr {(abs([$gate_box xCenter] - [$end_box xCenter]) + abs([$gate_box yCenter] - [$end_box yCenter])) / double($dbu)}]
    set end_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    puts $report [join [list "scan_out\[$index\]" [$gate getName] $end_name [$enable getName] \
        [format %.3f [expr {[$gate_box xMin] / double($dbu)}]] [format %.3f [expr {[$gate_box yMin] / double($dbu)}]] \
        [format %.2f $distance]] "\t"]
}
close $report
puts "scan gate: [dict size $ends] scan outputs gated by scan_en"

# The constraints leave the gated outputs' setup to shift sign-off, so they
# are read again now that the gates stand
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_2_scan_gate
save_stage 4_2_scan_gate

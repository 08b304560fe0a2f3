# ----------------------------------------------------------------------------
# scan_reorder_gate.tcl  Scan reorder run again on the gated top
# ----------------------------------------------------------------------------
# REORDER_SCRIPT  reorder script to run, default flow/scan_reorder.tcl

source flow/load.tcl
open_stage 4_2_scan_gate propagated
set block [ord::get_db_block]

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

# Port that a gate's output reaches through buffers alone
proc gate_port {gate} {
    set net [[$gate findITerm Y] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $ports] == 1 && [llength $loads] == 0} {
            return [[lindex $ports 0] getName]
        }
        if {[llength $ports] || [llength $loads] != 1} {
            return ""
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm Y] getNet]
    }
    return ""
}

proc gate_table {} {
    set table {}
    foreach inst [$::block getInsts] {
        if {[regexp {^scan_out_gate_([0-9]+)$} [$inst getName] -> index]} {
            dict set table $index [list [driver_name [[$inst findITerm A] getNet]] [gate_port $inst]]
        }
    }
    return $table
}

# ============================================================================
# Reorder
# ============================================================================
set before [gate_table]
set reorder_script [expr {[info exists ::env(REORDER_SCRIPT)] ? $::env(REORDER_SCRIPT) : "flow/scan_reorder.tcl"}]
source $reorder_script
set after [gate_table]

# ============================================================================
# Gates after the reorder
# ============================================================================
# Each gate must still take its chain's last flop or tile pin and drive its
# own port; the top's chains may end on another flop of the walk
set misses 0
dict for {index ends} $before {
    lassign $ends old_end old_port
    lassign [dict get $after $index] new_end new_port
    set ok [expr {$new_port eq "scan_out\[$index\]" && [regexp {/(QN|scan_out\[[0-9]+\])$} $new_end]}]
    if {!$ok} {
        incr misses
        puts "scan reorder gate: scan_out\[$index\] gate takes $new_end and drives '$new_port'"
    } elseif {$new_end ne $old_end} {
        puts "scan reorder gate: scan_out\[$index\] ends on $new_end, was $old_end"
    }
}
puts "scan reorder gate: [expr {[dict size $before] - $misses}] of [dict size $before] gates between their chain's end and port"
if {$misses || [dict size $before] == 0} {
    exit 1
}

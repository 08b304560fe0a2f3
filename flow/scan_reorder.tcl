# ----------------------------------------------------------------------------
# scan_reorder.tcl  Scan chains regrouped by clock leaf
# ----------------------------------------------------------------------------
# Sourced by the clock tree step once the clocks are propagated. Chains were
# stitched by location before the tree, so a shift link often joins two
# leaves whose latencies differ by tens of ps, and hold repair then pads it.
# Each chain keeps its flops and its ports, and its flops are regrouped so
# that every leaf's flops follow each other, the leaves in the order in
# which the chain first met them. The bit-sliced columns keep their place
# and order at the head of their chains.
#
# Visiting the leaves from the latest to the earliest would leave no link
# between leaves with a hold risk, but on the top it sent each chain back and
# forth along the band, and global routing overflowed.

set block [ord::get_db_block]

# Where a net leads in a chain: the SI pins and scan_out ports behind it and
# its buffers
proc scan_successors {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach port [$current getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found $port
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

# The pin or port that the chain's last flop drives: the scan_out port, or
# the input of the buffers that drive it alone. A buffer that also drives
# logic stays on its net, since moving it would change the logic.
proc chain_tail {port} {
    set tail $port
    set net [$port getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $tail
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$loads != 1} {
            return $tail
        }
        set tail [$driver findITerm A]
        set net [$tail getNet]
    }
}

set sliced {}
if {[file exists $build/reports/bitslice_sites.tsv]} {
    set sites [open $build/reports/bitslice_sites.tsv r]
    gets $sites
    while {[gets $sites line] >= 0} {
        dict set sliced [lindex [split $line "\t"] 0] 1
    }
    close $sites
}

# ============================================================================
# Chains of this level
# ============================================================================
# A chain starts at a scan_in port whose net leads to one SI pin; the
# others pass into blocks
set chains {}
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
        continue
    }
    set links [scan_successors [$port getNet]]
    if {[llength $links] != 1 || [[lindex $links 0] getName] eq "scan_out\[$index\]"} {
        continue
    }
    set head_net [[lindex $links 0] getNet]
    set flops {}
    while {1} {
        set target [lindex $links 0]
        if {[string match scan_out* [$target getName]]} {
            break
        }
        lappend flops [$target getInst]
        set output [[[$target getInst] findITerm QN] getNet]
        set links [expr {$output eq "NULL" ? {} : [scan_successors $output]}]
        if {[llength $links] != 1} {
            error "scan reorder: chain $index meets [llength $links] scan inputs after [llength $flops] flops"
        }
    }
    if {[$target getName] ne "scan_out\[$index\]"} {
        error "scan reorder: chain $index ends at [$target getName]"
    }
    dict set chains $index [list $head_net [chain_tail $target] $flops]
}

# ============================================================================
# New order and links
# ============================================================================
set report [open $build/reports/scan_reorder.tsv w]
puts $report "chain\tflops\tleaves\tlinks_between_leaves_before\tlinks_between_leaves_after"
dict for {index chain} $chains {
    lassign $chain head_net tail flops

    # Leaf of each flop, and the bit-sliced head of the chain
    set prefix {}
    set rest {}
    foreach flop $flops {
        if {[llength $rest] == 0 && [dict exists $sliced [$flop getName]]} {
            lappend prefix $flop
        } else {
            lappend rest $flop
        }
    }
    set leaves {}
    foreach flop $rest {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order $prefix
    dict for {leaf members} $leaves {
        lappend order {*}$members
    }

    # Links between leaves, before and after
    set changes {}
    foreach sequence [list $flops $order] {
        set count 0
        foreach previous [lrange $sequence 0 end-1] next [lrange $sequence 1 end] {
            if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
                incr count
            }
        }
        lappend changes $count
    }

    # Each SI takes the previous flop's output, the tail takes the last one's
    set net $head_net
    foreach flop $order {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net

    puts $report [join [list $index [llength $order] [dict size $leaves] {*}$changes] "\t"]
}
close $report
puts "scan reorder: [dict size $chains] chains regrouped by clock leaf"

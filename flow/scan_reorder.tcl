# ----------------------------------------------------------------------------
# scan_reorder.tcl  Scan chains regrouped by clock leaf
# ----------------------------------------------------------------------------
# Sourced by the clock tree step once the clocks are propagated. Chains were
# stitched by location before the tree, so a shift link often joins two
# leaves whose latencies differ by tens of ps, and hold repair then pads it.
# Each chain keeps its ports and, unless the level sets scan_by_branch, its
# flops. These are regrouped so that every leaf's flops follow each other,
# the leaves in the order in which the chain first met them. The bit-sliced
# columns keep their place and order at the head of their chains.
#
# Visiting the leaves from the latest to the earliest would leave no link
# between leaves with a hold risk, but on the top it sent each chain back and
# forth along the band, and global routing overflowed.

set block [ord::get_db_block]
set chain_buffers {}

# A scan output's gate: a two-input AND whose other input comes from the
# scan_en port through buffers alone. The chain passes its other input.
proc from_scan_en {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getName] eq "scan_en"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc scan_gate_input {iterm} {
    set inst [$iterm getInst]
    if {![string match AND2x* [[$inst getMaster] getName]]} {
        return 0
    }
    set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    from_scan_en [$other getNet]
}

# Where a net leads in a chain: the SI pins and scan_out ports behind it and
# its buffers and gates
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
            } elseif {[scan_gate_input $iterm]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                dict set ::chain_buffers [[$iterm getInst] getName] 1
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
# the input of the buffers and the gate that drive it alone. A buffer that
# also drives logic stays on its net, since moving it would change the logic.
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
        if {$driver eq ""} {
            return $tail
        }
        set input ""
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
        } else {
            foreach pin {A B} {
                set candidate [$driver findITerm $pin]
                if {$candidate ne "NULL" && [scan_gate_input $candidate]} {
                    set input $candidate
                }
            }
        }
        if {$input eq ""} {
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
        set tail $input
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
# Order within each chain
# ============================================================================
# The bit-sliced head of a chain keeps its place, and the rest is grouped by
# clock leaf
set heads {}
set rests {}
dict for {index chain} $chains {
    lassign $chain head_net tail flops
    set prefix {}
    set rest {}
    foreach flop $flops {
        if {[llength $rest] == 0 && [dict exists $sliced [$flop getName]]} {
            lappend prefix $flop
        } else {
            lappend rest $flop
        }
    }
    dict set heads $index $prefix
    dict set rests $index $rest
}

# ============================================================================
# Chains of one clock regrouped by branch
# ============================================================================
# With scan_by_branch set, the flops behind the heads of all chains of one
# clock are taken in the order of a walk down that clock's tree, and cut
# again into chains of their old lengths on their old ports. Flops that follow
# each other then share their clock path down to their last common branch,
# which leaves little on-chip variation between them. The walk goes from each
# cell to the nearest branch not yet visited, and from each flop to the
# nearest flop of its leaf.
proc clock_path {net} {
    set path {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports] != 1} {
                error "scan reorder: clock net [$net getName] comes from no port"
            }
            return [linsert $path 0 [[lindex $ports 0] getName]]
        }
        set path [linsert $path 0 [$driver getName]]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
}

proc place_of {name} {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
    } else {
        set box [[$::block findBTerm $name] getBBox]
    }
    list [$box xCenter] [$box yCenter]
}

proc branch_walk {node} {
    if {![dict exists $::branches $node]} {
        set ::walk_place [place_of $node]
        return [list $node]
    }
    set order {}
    set left [dict keys [dict get $::branches $node]]
    while {[llength $left]} {
        lassign $::walk_place x y
        set nearest ""
        foreach branch $left {
            lassign [place_of $branch] branch_x branch_y
            set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $branch
                set nearest_distance $distance
            }
        }
        lappend order {*}[branch_walk $nearest]
        set left [lsearch -all -inline -exact -not $left $nearest]
    }
    return $order
}

if {[info exists scan_by_branch] && $scan_by_branch} {
    set branches {}
    set clock_chains {}
    dict for {index rest} $rests {
        set chain_root ""
        foreach flop $rest {
            set path [clock_path [[$flop findITerm CLK] getNet]]
            set parent ""
            foreach node [concat $path [list [$flop getName]]] {
                if {$parent ne ""} {
                    dict set branches $parent $node 1
                }
                set parent $node
            }
            if {$chain_root ne "" && [lindex $path 0] ne $chain_root} {
                error "scan reorder: chain $index holds flops of $chain_root and [lindex $path 0]"
            }
            set chain_root [lindex $path 0]
        }
        if {$chain_root ne ""} {
            dict lappend clock_chains $chain_root $index
        }
    }

    dict for {root indices} $clock_chains {
        set walk_place [place_of "scan_in\[[lindex $indices 0]\]"]
        set walk [branch_walk $root]
        set first 0
        foreach index $indices {
            set last [expr {$first + [llength [dict get $rests $index]] - 1}]
            dict set rests $index [lmap name [lrange $walk $first $last] { $block findInst $name }]
            set first [expr {$last + 1}]
        }
        if {$first != [llength $walk]} {
            error "scan reorder: the tree of $root reaches [llength $walk] flops, its chains hold $first"
        }
    }
}

# ============================================================================
# New links
# ============================================================================
set orders {}
dict for {index chain} $chains {
    lassign $chain head_net tail flops
    set leaves {}
    foreach flop [dict get $rests $index] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    # In a block, the chain ends on the flop nearest its scan_out pin, behind
    # the rest of that flop's leaf, since a last flop across the block put up
    # to 80 ps of wire into the scan output's clock-to-output time. Chains cut
    # along the tree keep the walk's last flop, which shares the clock path of
    # the one before it.
    set nearest ""
    set nearest_leaf ""
    set by_branch [expr {[info exists scan_by_branch] && $scan_by_branch}]
    set tail_box [$tail getBBox]
    set tail_x [$tail_box xCenter]
    set tail_y [$tail_box yCenter]
    dict for {leaf members} [expr {$by_branch ? {} : $leaves}] {
        foreach flop $members {
            lassign [place_of [$flop getName]] flop_x flop_y
            set distance [expr {abs($flop_x - $tail_x) + abs($flop_y - $tail_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $flop
                set nearest_leaf $leaf
                set nearest_distance $distance
            }
        }
    }
    set order [dict get $heads $index]
    dict for {leaf members} $leaves {
        if {$leaf ne $nearest_leaf} {
            lappend order {*}$members
        }
    }
    if {$nearest ne ""} {
        lappend order {*}[lsearch -all -inline -exact -not [dict get $leaves $nearest_leaf] $nearest] $nearest
    }
    dict set orders $index $order
}

# ============================================================================
# Spare flops of the cover between free registers
# ============================================================================
# A spare flop of the cover runs on a free branch, so it goes between two
# registers of that branch, in any chain of its clock: a link to a gated leaf
# would need hold cells for the skew between the branches. Pairs on the
# spare flop's own leaf come first, then the nearest pair.
proc leaf_is_free {net} {
    if {![dict exists $::leaf_free [$net getName]]} {
        set free 1
        set root ""
        foreach node [clock_path $net] {
            set inst [$::block findInst $node]
            if {$inst eq "NULL"} {
                set root $node
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                set free 0
            }
        }
        dict set ::leaf_free [$net getName] [list $free $root]
    }
    dict get $::leaf_free [$net getName]
}

set leaf_free {}
set cover_spares {}
if {[info exists spare_cover_name]} {
    dict for {index order} $orders {
        set kept {}
        foreach flop $order {
            if {[string match ${spare_cover_name}_* [$flop getName]]} {
                lappend cover_spares $flop
            } else {
                lappend kept $flop
            }
        }
        dict set orders $index $kept
    }

    # Those added behind the tree are on no chain yet
    foreach inst [$block getInsts] {
        if {[string match ${spare_cover_name}_* [$inst getName]] && [lsearch -exact $cover_spares $inst] < 0} {
            lappend cover_spares $inst
        }
    }
}

set spare_links {}
foreach spare [lsort -dictionary -index 1 [lmap flop $cover_spares { list $flop [$flop getName] }]] {
    set spare [lindex $spare 0]
    set spare_net [[$spare findITerm CLK] getNet]
    lassign [leaf_is_free $spare_net] spare_free spare_root
    lassign [place_of [$spare getName]] spare_x spare_y
    set best ""
    dict for {index order} $orders {
        for {set position 1} {$position < [llength $order]} {incr position} {
            set previous [lindex $order [expr {$position - 1}]]
            set next     [lindex $order $position]
            if {[string match ${spare_cover_name}_* [$previous getName]] || [string match ${spare_cover_name}_* [$next getName]]} {
                continue
            }
            set previous_net [[$previous findITerm CLK] getNet]
            set next_net     [[$next findITerm CLK] getNet]
            if {[leaf_is_free $previous_net] ne [list 1 $spare_root] || [leaf_is_free $next_net] ne [list 1 $spare_root]} {
                continue
            }
            set other_leaves [expr {($previous_net ne $spare_net) + ($next_net ne $spare_net)}]
            lassign [place_of [$previous getName]] previous_x previous_y
            lassign [place_of [$next getName]] next_x next_y
            set distance [expr {abs($previous_x - $spare_x) + abs($previous_y - $spare_y)
                                + abs($next_x - $spare_x) + abs($next_y - $spare_y)}]
            set key [list $other_leaves $distance]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
                || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best [list $index $position $previous $next]
                set best_key $key
            }
        }
    }
    if {$best eq ""} {
        error "scan reorder: no two free registers of $spare_root follow each other in a chain for [$spare getName]"
    }
    lassign $best index position previous next
    dict set orders $index [linsert [dict get $orders $index] $position $spare]
    if {[llength [dict get $orders $index]] > $scan_chain_limit} {
        error "scan reorder: chain $index holds [llength [dict get $orders $index]] flops with [$spare getName]"
    }
    lappend spare_links [list [$spare getName] $index $previous $next]
}

set report [open $build/reports/scan_reorder.tsv w]
puts $report "chain\tflops\tleaves\tlinks_between_leaves_before\tlinks_between_leaves_after"
dict for {index chain} $chains {
    lassign $chain head_net tail flops
    set order [dict get $orders $index]
    set leaves {}
    foreach flop [lrange $order [llength [dict get $heads $index]] end] {
        dict set leaves [[$flop findITerm CLK] getNet] 1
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
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $net
        }
    }
    $tail disconnect
    $tail connect $net

    puts $report [join [list $index [llength $order] [dict size $leaves] {*}$changes] "\t"]
}
close $report

# The chain list of the scan stage, with the new lengths and ends, since
# spare flops added behind the tree lengthen their chains
set channel [open $build/reports/scan_chains.tsv]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set channel [open $build/reports/scan_chains.tsv w]
puts $channel [lindex $lines 0]
foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    set index [lindex $fields 0]
    if {[dict exists $orders $index]} {
        set order [dict get $orders $index]
        set fields [list $index [lindex $fields 1] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
    puts $channel [join $fields "\t"]
}
close $channel

# Neighbours of the cover's spare flops, with their clock leaves
set report [open $build/reports/spare_scan_links.tsv w]
puts $report "flop\tchain\tleaf\tprevious\tprevious_leaf\tprevious_free\tnext\tnext_leaf\tnext_free"
foreach link $spare_links {
    lassign $link name index previous next
    set fields [list $name $index [[[[$block findInst $name] findITerm CLK] getNet] getName]]
    foreach neighbour [list $previous $next] {
        set net [[$neighbour findITerm CLK] getNet]
        lappend fields [$neighbour getName] [$net getName] [lindex [leaf_is_free $net] 0]
    }
    puts $report [join $fields "\t"]
    puts "scan reorder: [join $fields { }]"
}
close $report

# Buffers of old links that now drive nothing
set removed 1
while {$removed} {
    set removed 0
    foreach name [dict keys $chain_buffers] {
        set inst [$block findInst $name]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        dict unset chain_buffers $name
        set removed 1
    }
}
puts "scan reorder: [dict size $chains] chains regrouped by clock leaf"

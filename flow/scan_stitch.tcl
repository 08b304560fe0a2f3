# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 3_3_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Free chain ports
# ============================================================================
# A chain of this level has a scan_in that drives nothing yet and a scan_out
# that the netlist ties low. Ports that reach a tile's chains are taken.
proc constant_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match TIE* $master]} {
                return $inst
            }
            if {[[$inst getMaster] isBlock]} {
                return ""
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    if {[constant_driver [$input getNet]] ne ""} {
                        return $inst
                    }
                }
            }
        }
    }
    return ""
}

# A net whose last load has gone loses its drivers too, back to the tie
proc remove_constant_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_constant_drivers $input
        }
    }
    odb::dbNet_destroy $net
}

set chain_ports {}
foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> index]} {
        continue
    }
    set out_net [$port getNet]
    if {$out_net eq "NULL" || [constant_driver $out_net] eq ""} {
        continue
    }
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set in_net  [$in_port getNet]
    if {$in_net ne "NULL" && [llength [$in_net getITerms]] > 0} {
        error "scan_in\[$index\] already drives logic, but scan_out\[$index\] is tied"
    }
    lappend chain_ports $index
}
set chain_ports [lsort -integer $chain_ports]
puts "scan stitch: [llength $chain_ports] free chain ports"

# ============================================================================
# Flops by clock domain
# ============================================================================
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $scan_flop $spare_flop] && [[$inst findITerm SI] getNet] eq "NULL"} {
        dict set scan_flops [$inst getName] $inst
    }
}

set domains {}
foreach clock [all_clocks] {
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [dict exists $scan_flops [$inst getName]]} {
            lappend members [$inst getName]
        }
    }
    if {[llength $members]} {
        dict set domains [get_name $clock] $members
    }
}

set chained 0
dict for {clock members} $domains {
    incr chained [llength $members]
}
if {$chained != [dict size $scan_flops]} {
    error "scan stitch: [expr {[dict size $scan_flops] - $chained}] scan flops have no clock or two"
}

# ============================================================================
# Chains per domain
# ============================================================================
# Each domain gets chains in proportion to its flops, and at least enough to
# keep every chain within the limit. Lengths within a domain differ by one.
set free [llength $chain_ports]
set counts {}
dict for {clock members} $domains {
    set least [expr {([llength $members] + $scan_chain_limit - 1) / $scan_chain_limit}]
    set share [expr {max($least, int(double($free) * [llength $members] / $chained))}]
    dict set counts $clock $share
}
set given [tcl::mathop::+ {*}[dict values $counts]]
while {$given < $free} {
    set longest ""
    dict for {clock count} $counts {
        set length [expr {double([llength [dict get $domains $clock]]) / $count}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr counts $longest
    incr given
}
if {$given > $free} {
    error "scan stitch: $given chains needed, $free chain ports free"
}

# ============================================================================
# Chain order
# ============================================================================
# The bit-sliced columns come first, column by column in bit order. The other
# flops are cut into one strip per chain, across the edge that holds the chain
# ports. Each strip runs away from that edge in its near half and back in its
# far half, so that a chain starts and ends close to its ports.
set sliced {}
if {[file exists $build/reports/bitslice_sites.tsv]} {
    set sites [open $build/reports/bitslice_sites.tsv r]
    gets $sites
    while {[gets $sites line] >= 0} {
        lappend sliced [lindex [split $line "\t"] 0]
    }
    close $sites
}

set die [$block getDieArea]
set port_x 0
set port_y 0
foreach index $chain_ports {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    incr port_x [$box xCenter]
    incr port_y [$box yCenter]
}
set port_x [expr {$port_x / [llength $chain_ports]}]
set port_y [expr {$port_y / [llength $chain_ports]}]
set sides [list west  [expr {$port_x - [$die xMin]}] east  [expr {[$die xMax] - $port_x}] \
                south [expr {$port_y - [$die yMin]}] north [expr {[$die yMax] - $port_y}]]
set side [lindex [lsort -integer -stride 2 -index 1 $sides] 0]
lassign [dict get {west {0 1} east {0 -1} south {1 1} north {1 -1}} $side] run away
set across [expr {1 - $run}]

proc strip_order {names flops run away across} {
    set places [lmap name $names {
        set location [[dict get $flops $name] getLocation]
        list [lindex $location $across] [expr {$away * [lindex $location $run]}] $name
    }]
    set places [lsort -integer -index 0 $places]
    set half [expr {[llength $places] / 2}]
    set outward [lsort -integer -index 1 [lrange $places 0 [expr {$half - 1}]]]
    set inward  [lsort -integer -decreasing -index 1 [lrange $places $half end]]
    return [lmap place [concat $outward $inward] { lindex $place 2 }]
}

set orders {}
dict for {clock members} $domains {
    set member [dict create {*}[concat {*}[lmap name $members { list $name 1 }]]]
    set ordered {}
    foreach name $sliced {
        if {[dict exists $member $name]} {
            lappend ordered $name
            dict unset member $name
        }
    }
    set places {}
    foreach name [dict keys $member] {
        lappend places [list [lindex [[dict get $scan_flops $name] getLocation] $across] $name]
    }
    set rest [lmap place [lsort -integer -index 0 $places] { lindex $place 1 }]
    set count [dict get $counts $clock]
    set total [llength $rest]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        lappend ordered {*}[strip_order [lrange $rest $first $last] $scan_flops $run $away $across]
    }
    dict set orders $clock $ordered
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_net"]
        $iterm connect $net
    }
    return $net
}

set report [open $build/reports/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tfirst\tlast"
set port_index 0
dict for {clock members} $orders {
    set count [dict get $counts $clock]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set index [lindex $chain_ports $port_index]
        incr port_index
        set flops [lmap name [lrange $members $first $last] { dict get $scan_flops $name }]
        if {[llength $flops] > $scan_chain_limit} {
            error "scan stitch: chain $index holds [llength $flops] flops"
        }

        # Chain input
        set in_port [$block findBTerm "scan_in\[$index\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$index"]
            $in_port connect $net
        }

        # Each flop shifts into the next; the chain inverts at every SDFHx1
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            set net [output_net $flop]
        }

        # Chain output in place of the tie; the port buffer follows at
        # detailed placement
        set out_port [$block findBTerm "scan_out\[$index\]"]
        set tied_net [$out_port getNet]
        $out_port disconnect
        $out_port connect $net
        remove_constant_drivers $tied_net

        puts $report "$index\t$clock\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
    }
}
close $report
global_connect
puts "scan stitch: $chained flops in $port_index chains"

save_stage 3_4_scan_stitch

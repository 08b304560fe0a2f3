# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 3_2_global_place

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
# Flops by clock domain, in chain order
# ============================================================================
# The bit-sliced columns come first, column by column in bit order. The
# other flops follow a serpentine through bands of rows, so that each chain
# keeps to one part of the level.
set sliced {}
if {[file exists $build/reports/bitslice_sites.tsv]} {
    set sites [open $build/reports/bitslice_sites.tsv r]
    gets $sites
    while {[gets $sites line] >= 0} {
        lappend sliced [lindex [split $line "\t"] 0]
    }
    close $sites
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop && [[$inst findITerm SI] getNet] eq "NULL"} {
        dict set scan_flops [$inst getName] $inst
    }
}

set band [expr {$scan_band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set domains {}
foreach clock [all_clocks] {
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [dict exists $scan_flops [$inst getName]]} {
            lappend members [$inst getName]
        }
    }
    if {![llength $members]} {
        continue
    }
    set ordered {}
    foreach name $sliced {
        if {$name in $members} {
            lappend ordered $name
        }
    }
    set rest {}
    foreach name $members {
        if {$name ni $ordered} {
            lassign [[dict get $scan_flops $name] getLocation] x y
            set row_band [expr {$y / $band}]
            set key [expr {$row_band % 2 ? -$x : $x}]
            lappend rest [list $row_band $key $name]
        }
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rest]] {
        lappend ordered [lindex $entry 2]
    }
    dict set domains [get_name $clock] $ordered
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
dict for {clock members} $domains {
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

        # Chain output through a buffer of its own, in place of the tie
        set out_port [$block findBTerm "scan_out\[$index\]"]
        set tied_net [$out_port getNet]
        $out_port disconnect
        set out_net [odb::dbNet_create $block "scan_out_$index"]
        $out_port connect $out_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        lassign [[lindex $flops end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        remove_constant_drivers $tied_net

        puts $report "$index\t$clock\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
    }
}
close $report
global_connect
puts "scan stitch: $chained flops in $port_index chains"

save_stage 3_3_scan_stitch

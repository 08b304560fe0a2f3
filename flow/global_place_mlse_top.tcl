# ----------------------------------------------------------------------------
# global_place_mlse_top.tcl  Register-file spare flops on axi_clk
# ----------------------------------------------------------------------------

# The band islands nearest the register file each take one more spare flop,
# clocked by axi_clk, so that a change in the register file needs no flop
# reclocked from clk. The register file has no place before global
# placement, so the flops are added here and the islands' other cells keep
# the sites that the spare stage gave them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Register file's centre
# ============================================================================
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {[string match $spare_axi_unit [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
    }
}
if {!$count} {
    error "axi spare flops: no placed cell matches $spare_axi_unit"
}
set unit_x [expr {$sum_x / $count}]
set unit_y [expr {$sum_y / $count}]

# ============================================================================
# Band islands by distance
# ============================================================================
# Islands of the highest row of the grids make up the band
set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> column row]} {
        dict lappend islands "${column}_$row" $inst
    }
}
set band_row 0
foreach island [dict keys $islands] {
    set band_row [expr {max($band_row, [lindex [split $island _] 1])}]
}
set by_distance {}
dict for {island cells} $islands {
    if {[lindex [split $island _] 1] != $band_row} {
        continue
    }
    set x0 1e30
    set y0 1e30
    set x1 -1e30
    set y1 -1e30
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set distance [expr {abs(($x0 + $x1) / 2.0 - $unit_x) + abs(($y0 + $y1) / 2.0 - $unit_y)}]
    lappend by_distance [list $distance $island $x0 $y0 $x1 $y1]
}
set chosen [lrange [lsort -real -index 0 $by_distance] 0 [expr {$spare_axi_flops - 1}]]

# ============================================================================
# Flops at the islands' ends
# ============================================================================
# Fixed cells other than the island's own stop a flop, with the spare
# stage's clearance
set clearance [expr {round($spare_clearance * $dbu)}]
proc site_clear {island x0 y0 x1 y1} {
    foreach inst [$::block getInsts] {
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            continue
        }
        if {[string match spare_${island}_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {$x0 < [$box xMax] + $::clearance && $x1 > [$box xMin] - $::clearance
            && $y0 < [$box yMax] + $::clearance && $y1 > [$box yMin] - $::clearance} {
            return 0
        }
    }
    return 1
}

set master      [$db findMaster $spare_flop]
set width       [$master getWidth]
set axi_net     [[$block findBTerm $spare_axi_clock] getNet]
set list_file   $build/reports/spare_cells.tsv
set channel     [open $list_file]
set list_lines  [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set added_lines {}
foreach item $chosen {
    lassign $item distance island x0 y0 x1 y1
    set name spare_${island}_${spare_flop_cell}_1
    set twin [$block findInst spare_${island}_${spare_flop_cell}_0]
    if {[$block findInst $name] ne "NULL" || $twin eq "NULL"} {
        error "axi spare flops: island $island has no single $spare_flop_cell"
    }

    # Each row of the island, east end then west end, the shorter row first
    set ends {}
    foreach row_y [list $y0 [expr {($y0 + $y1) / 2}]] {
        set row_x0 1e30
        set row_x1 -1e30
        foreach inst [dict get $islands $island] {
            if {[[$inst getBBox] yMin] == $row_y} {
                set row_x0 [expr {min($row_x0, [[$inst getBBox] xMin])}]
                set row_x1 [expr {max($row_x1, [[$inst getBBox] xMax])}]
            }
        }
        lappend ends [list [expr {$row_x1 - $row_x0}] $row_y $row_x1 [expr {$row_x0 - $width}]]
    }
    set place {}
    foreach end [lsort -integer -index 0 $ends] {
        lassign $end row_width row_y east west
        foreach x [list $east $west] {
            if {![llength $place] && [site_clear $island $x $row_y [expr {$x + $width}] [expr {$row_y + ($y1 - $y0) / 2}]]} {
                set place [list $x $row_y]
            }
        }
    }
    if {![llength $place]} {
        error "axi spare flops: no free end at island $island"
    }

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$twin getOrient]
    foreach cell [dict get $islands $island] {
        if {[[$cell getBBox] yMin] == [lindex $place 1]} {
            $inst setOrient [$cell getOrient]
        }
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus FIRM
    # The tie net is dont_touch, which bars a new connection
    set low_net [[$twin findITerm D] getNet]
    $low_net setDoNotTouch 0
    [$inst findITerm D] connect $low_net
    $low_net setDoNotTouch 1
    [$inst findITerm SE]  connect [[$twin findITerm SE] getNet]
    [$inst findITerm CLK] connect $axi_net

    # Listed with the island's centre from the spare stage
    foreach line $list_lines {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq [$twin getName]} {
            set centre [lrange $fields 5 6]
        }
    }
    lappend added_lines [join [list $name $spare_flop_cell [format %.3f [expr {double([lindex $place 0]) / $dbu}]] \
        [format %.3f [expr {double([lindex $place 1]) / $dbu}]] $island {*}$centre] "\t"]
    puts [format "axi spare flops: %s at (%.3f, %.3f), island %.1f um from the register file's centre" $name \
        [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}] \
        [expr {$distance / $dbu}]]
}

# The list of the spare stage, with these flops after it
set channel [open $list_file w]
foreach line $list_lines {
    if {![string match "*_${spare_flop_cell}_1\t*" $line]} {
        puts $channel $line
    }
}
foreach line $added_lines {
    puts $channel $line
}
close $channel

# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare-cell islands for metal-only changes
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage $spare_stage_input

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {value} {
    expr {double($value) / $::dbu}
}

# ============================================================================
# Row areas
# ============================================================================
# Rows that follow each other without a gap make one area, from the south
set rows_by_y {}
foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set row_ys     [lsort -integer [dict keys $rows_by_y]]
set row_height [[[lindex [dict get $rows_by_y [lindex $row_ys 0]] 0] getSite] getHeight]
set site_width [[[lindex [dict get $rows_by_y [lindex $row_ys 0]] 0] getSite] getWidth]

set areas {}
set area  {}
foreach y $row_ys {
    if {[llength $area] && $y != [lindex $area end] + $row_height} {
        lappend areas $area
        set area {}
    }
    lappend area $y
}
lappend areas $area

if {[llength $areas] != [llength $spare_grids]} {
    error "spare cells: [llength $areas] row areas, [llength $spare_grids] grids in the settings"
}

# Row spans of each area, which must all be alike
proc area_box {ys} {
    set spans {}
    foreach y $ys {
        foreach row [dict get $::rows_by_y $y] {
            set box [$row getBBox]
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set spans [lsort -unique $spans]
    if {[llength $spans] != 1} {
        error "spare cells: rows from y [um [lindex $ys 0]] have [llength $spans] spans"
    }
    lassign [lindex $spans 0] left right
    list $left [lindex $ys 0] $right [expr {[lindex $ys end] + $::row_height}]
}

# ============================================================================
# Keep-outs
# ============================================================================
# Boxes in dbu that an island, grown by the clearance, must not touch: fixed
# cells (taps, bit-sliced columns), blocks with their halo, and signal pins
# with a wider clearance
set clearance     [expr {round($spare_clearance * $dbu)}]
set pin_clearance [expr {round($spare_pin_clearance * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? round($spare_block_halo * $dbu) : 0}]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                           [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set grow [expr {$pin_clearance - $clearance}]
            lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                   [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
}

proc island_clear {x0 y0 x1 y1} {
    set x0 [expr {$x0 - $::clearance}]
    set y0 [expr {$y0 - $::clearance}]
    set x1 [expr {$x1 + $::clearance}]
    set y1 [expr {$y1 + $::clearance}]
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            return 0
        }
    }
    return 1
}

# ============================================================================
# Island cells in two rows
# ============================================================================
# Widest first, each to the shorter row
set island_cells {}
dict for {cell count} $spare_island {
    set master [$db findMaster ${cell}$spare_suffix]
    if {$master eq "NULL"} {
        error "spare cells: no master ${cell}$spare_suffix"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend island_cells [list $cell $index $master [$master getWidth]]
    }
}
set island_rows   {{} {}}
set island_widths {0 0}
foreach item [lsort -integer -decreasing -index 3 $island_cells] {
    set row [expr {[lindex $island_widths 1] < [lindex $island_widths 0]}]
    lset island_rows $row [concat [lindex $island_rows $row] [list $item]]
    lset island_widths $row [expr {[lindex $island_widths $row] + [lindex $item 3]}]
}
set island_width [tcl::mathfunc::max {*}$island_widths]
puts [format "spare cells: island of %d cells, rows of %.3f and %.3f um" [llength $island_cells] \
    [um [lindex $island_widths 0]] [um [lindex $island_widths 1]]]

# ============================================================================
# Sites
# ============================================================================
# Each island aims at a point of a regular grid over its area and takes the
# nearest pair of rows and sites that clears the keep-outs
proc find_site {area_box aim_x aim_y} {
    lassign $area_box left bottom right top
    set width  $::island_width
    set height [expr {2 * $::row_height}]
    set best {}
    set reach [expr {round($::spare_search * $::dbu)}]
    for {set y [expr {$bottom}]} {$y + $height <= $top} {incr y $::row_height} {
        set dy [expr {abs($y + $height / 2 - $aim_y)}]
        if {$dy > $reach} {
            continue
        }
        set first [expr {$left + int(floor(double($aim_x - $width / 2 - $left) / $::site_width)) * $::site_width}]
        for {set step 0} {$step * $::site_width <= $reach} {incr step} {
            foreach x [list [expr {$first + $step * $::site_width}] [expr {$first - $step * $::site_width}]] {
                if {$x < $left || $x + $width > $right} {
                    continue
                }
                set distance [expr {abs($x + $width / 2 - $aim_x) + $dy}]
                if {[llength $best] && $distance >= [lindex $best 0]} {
                    continue
                }
                if {[island_clear $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
                    set best [list $distance $x $y]
                }
            }
        }
    }
    if {![llength $best]} {
        error "spare cells: no site within $::spare_search um of ([um $aim_x], [um $aim_y])"
    }
    lrange $best 1 2
}

# ============================================================================
# Nets
# ============================================================================
set scan_enable [[$block findBTerm scan_en] getNet]
if {$spare_clock eq "gated"} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] != 1} {
        error "spare cells: [llength $gates] clock gates, the root gate expected alone"
    }
    set spare_clock_net [[[lindex $gates 0] findITerm GCLK] getNet]
} else {
    set spare_clock_net [[$block findBTerm $spare_clock] getNet]
}
if {$spare_clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "spare cells: no clock or scan enable net"
}
puts "spare cells: flops clocked by [$spare_clock_net getName]"

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spare cells: [$inst getName] has no output"
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# ============================================================================
# Islands
# ============================================================================
set sites [open $build/reports/spare_cells.tsv w]
puts $sites "instance\tcell\tx_um\ty_um\tisland\tcentre_x_um\tcentre_y_um"
set centres {}
set created 0
set island_row 0
foreach ys $areas grid $spare_grids {
    set box [area_box $ys]
    lassign $box left bottom right top
    lassign $grid columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set aim_x [expr {round($left + ($right - $left) * (2 * $column + 1) / (2.0 * $columns))}]
            set aim_y [expr {round($bottom + ($top - $bottom) * (2 * $row + 1) / (2.0 * $rows))}]
            lassign [find_site $box $aim_x $aim_y] x y
            set island "${column}_[expr {$island_row + $row}]"
            set centre_x [expr {$x + $island_width / 2.0}]
            set centre_y [expr {$y + $row_height}]
            lappend centres [list $centre_x $centre_y]
            lappend keepouts [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_height}]]

            # Tie nets of the island
            set low_net  [odb::dbNet_create $block spare_${island}_low]
            set high_net [odb::dbNet_create $block spare_${island}_high]
            set kept [list $low_net $high_net]

            foreach half {0 1} {
                set row_y   [expr {$y + $half * $row_height}]
                set db_row  ""
                foreach candidate [dict get $rows_by_y $row_y] {
                    set row_box [$candidate getBBox]
                    if {$x >= [$row_box xMin] && $x + $island_width <= [$row_box xMax]} {
                        set db_row $candidate
                    }
                }
                set cell_x $x
                foreach item [lindex $island_rows $half] {
                    lassign $item cell index master width
                    set name spare_${island}_${cell}_$index
                    if {[$block findInst $name] ne "NULL"} {
                        error "spare cells: $name exists"
                    }
                    set inst [odb::dbInst_create $block $master $name]
                    $inst setOrient [$db_row getOrient]
                    $inst setLocation $cell_x $row_y
                    $inst setPlacementStatus FIRM

                    # Ties, the flop's own pins, then every gate input
                    if {[string match TIELO* $cell]} {
                        [output_iterm $inst] connect $low_net
                        lappend kept $inst
                    } elseif {[string match TIEHI* $cell]} {
                        [output_iterm $inst] connect $high_net
                        lappend kept $inst
                    } elseif {$cell eq $spare_flop_cell} {
                        [$inst findITerm D]   connect $low_net
                        [$inst findITerm SE]  connect $scan_enable
                        [$inst findITerm CLK] connect $spare_clock_net
                    } else {
                        set net [expr {$cell in $spare_tied_high ? $high_net : $low_net}]
                        foreach iterm [signal_inputs $inst] {
                            $iterm connect $net
                        }
                        lappend kept $inst
                    }
                    puts $sites [join [list $name $cell [format %.3f [um $cell_x]] [format %.3f [um $row_y]] \
                        $island [format %.3f [um $centre_x]] [format %.3f [um $centre_y]]] "\t"]
                    incr cell_x $width
                    incr created
                }
            }

            # Gates, ties and tie nets stay as built. The flop stays free,
            # since the tree builder stops at a dont_touch flop.
            foreach object $kept {
                $object setDoNotTouch 1
            }
        }
    }
    incr island_row $rows
}
close $sites
global_connect
puts "spare cells: [llength $centres] islands, $created cells"

# ============================================================================
# Coverage
# ============================================================================
# Manhattan distance from every point of the row areas to the nearest island
# centre, on a grid of two sites and half a row
set worst 0.0
set worst_at {}
foreach ys $areas {
    lassign [area_box $ys] left bottom right top
    for {set y $bottom} {$y <= $top} {incr y [expr {$row_height / 2}]} {
        for {set x $left} {$x <= $right} {incr x [expr {2 * $site_width}]} {
            set nearest 1e30
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at [list $x $y]
            }
        }
    }
}
set worst_um [um $worst]
puts [format "spare cells: every row point within %.2f um of an island centre, worst at (%.2f, %.2f)" \
    $worst_um [um [lindex $worst_at 0]] [um [lindex $worst_at 1]]]
if {$worst_um > $spare_reach} {
    error [format "spare cells: a row point lies %.2f um from the nearest island, over %.1f um" $worst_um $spare_reach]
}

save_stage 3_2_spare_cells

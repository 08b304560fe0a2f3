# ----------------------------------------------------------------------------
# bitslice.tcl  Register arrays placed in bit-sliced columns
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set rows  [lsort -integer -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
}]]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set centre_x   [expr {[$core xMin] + ([$core dx] / 2 / $site_width) * $site_width}]
set centre_row [expr {[llength $rows] / 2}]

# Taps and columns already placed, as x spans of each row, which a column
# must clear
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

# ============================================================================
# Registers by group, column and bit
# ============================================================================
# The database keeps the netlist's escapes before brackets
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict for {group spec} $bitslice_groups {
        if {[regexp [dict get $spec pattern] $name -> column bit]} {
            dict set registers $group $column $bit $inst
        }
    }
}

set sites [open $build/reports/bitslice_sites.tsv w]
puts $sites "register\tgroup\tcolumn\tbit\tx_um\ty_um\torient"
dict for {group spec} $bitslice_groups {
    if {![dict exists $registers $group]} {
        error "bit-sliced group $group: no register matches [dict get $spec pattern]"
    }
    set columns [lsort -integer [dict keys [dict get $registers $group]]]
    set expected [dict get $spec columns]
    if {[llength $columns] != $expected} {
        error "bit-sliced group $group: [llength $columns] columns, $expected expected"
    }
    foreach column $columns {
        set bits [lsort -integer [dict keys [dict get $registers $group $column]]]
        if {[llength $bits] != [dict get $spec bits]} {
            error "bit-sliced group $group column $column: [llength $bits] bits, [dict get $spec bits] expected"
        }

        # Column place, moved right until it clears its rows
        set first_row [expr {$centre_row + [dict get $spec first_row]}]
        set x [expr {$centre_x + ([dict get $spec first_column] + $column * [dict get $spec column_pitch]) * $site_width}]
        set width [[[dict get $registers $group $column [lindex $bits 0]] getMaster] getWidth]
        set clear 0
        while {!$clear} {
            set clear 1
            foreach bit $bits {
                set y [lindex $rows [expr {$first_row + $bit}] 0]
                if {![info exists taken($y)]} {
                    continue
                }
                foreach span $taken($y) {
                    lassign $span left right
                    if {$x < $right && $x + $width > $left} {
                        set x $right
                        set clear 0
                    }
                }
            }
        }

        # Bits upward in order, one row each, FIXED in the DEF
        foreach bit $bits {
            set inst [dict get $registers $group $column $bit]
            set row  [lindex $rows [expr {$first_row + $bit}] 1]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            lappend taken([[$row getBBox] yMin]) [list $x [expr {$x + $width}]]
            $inst setPlacementStatus FIRM
            puts $sites [join [list [$inst getName] $group $column $bit \
                [format %.3f [expr {double($x) / $dbu}]] \
                [format %.3f [expr {double([[$row getBBox] yMin]) / $dbu}]] \
                [$row getOrient]] "\t"]
        }
    }
    puts "bit-sliced group $group: [llength $columns] columns placed and fixed"
}
close $sites

save_stage 3_1_bitslice

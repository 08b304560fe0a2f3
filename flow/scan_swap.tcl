# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops swapped for scan flops
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 2_2_power_grid

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFHx1 has the pins of DFFHQNx1 (CLK, D, QN) with the same polarity, and
# adds SE and SI. Each flop is made anew under its own name, because a master
# swap needs the same pins on both cells. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_flop} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern [string map {\\ {}} $name]]} {
            set excluded 1
        }
    }
    if {$excluded} {
        continue
    }
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops now $scan_flop"

save_stage 2_floorplan

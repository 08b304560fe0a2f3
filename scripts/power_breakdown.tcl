# ----------------------------------------------------------------------------
# power_breakdown.tcl  Power of a final layout by cause, from activity
# ----------------------------------------------------------------------------
# Reads a level's final layout at TT in mode func with the activity of one
# instance of a bench run, as power_ratio.tcl does, and writes the power of
# every leaf cell with its class to POWER_OUT (tab-separated, in watts):
#
#   clock_tree      buffers, inverters and delay cells between a clock port
#                   and the clock pins of registers, gates and tiles
#   clock_gate      integrated clock gates
#   register        flip-flops and latches
#   hold            cells that hold repair inserted (hold<N>)
#   repair          buffers that the flow's design and setup repair inserted
#   logic           every other cell, with its unit
#
# A register's internal power is given twice: with the bench's activity, and
# with its data pins and outputs held still, which leaves the part that its
# clock pin draws. The last column, spare, is 1 for the spare cells and for
# every clock cell whose sinks, through repeaters and gates, are all spare
# flops.

set level    $::env(POWER_LEVEL)
set build    $::env(POWER_BUILD)
set saif     $::env(POWER_SAIF)
set scope    $::env(POWER_SCOPE)
set out      $::env(POWER_OUT)

source flow/settings/platform.tcl
source flow/settings/$level.tcl

set corner_tag(typical) TT
set tile_view_corner(typical) TT
foreach library [concat [corner_libraries typical] [block_libraries typical]] {
    read_liberty $library
}

read_db   $build/6_final.odb
read_spef $build/6_final.spef
source scripts/period_constraints.tcl
set ::clock_tree_built 1
read_sdc [constraints_at $level $::env(POWER_PERIOD_PS) $out]
set_propagated_clock [all_clocks]
read_saif -scope $scope $saif

# ============================================================================
# Classes
# ============================================================================
set block [ord::get_db_block]

proc master_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return block }
    if {[string match ICG* $name]} { return gate }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} { return register }
    if {[regexp {^(BUF|INV|HB|CKINV)} $name]} { return repeater }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} { return physical }
    return logic
}

# Clock network: walk from each clock port through repeaters and gates,
# keeping the loads of every clock cell
set clock_cells [dict create]
set clock_loads [dict create]
set sink_kinds  [dict create]
set clock_sinks 0
foreach port {clk axi_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { continue }
    set nets [list [list [$bterm getNet] {}]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net driver
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set name [$inst getName]
            set kind [master_kind [$inst getMaster]]
            if {$driver ne {}} {
                dict lappend clock_loads $driver $name
            }
            if {$kind in {repeater gate}} {
                if {[dict exists $clock_cells $name]} { continue }
                dict set clock_cells $name $kind
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] $name]
                    }
                }
            } elseif {$kind in {register block}} {
                incr clock_sinks
                dict set sink_kinds $name $kind
            } else {
                error "power breakdown: $name ([[$inst getMaster] getName]) lies on a clock net"
            }
        }
    }
}
if {![dict size $clock_cells] || !$clock_sinks} {
    error "power breakdown: no clock network found"
}

# Clock cells that serve spare flops alone. A cell with no sink below it
# serves none, so it is not counted.
set serves_spares [dict create]
proc serves_spares {name} {
    if {[dict exists $::serves_spares $name]} {
        return [dict get $::serves_spares $name]
    }
    dict set ::serves_spares $name 0
    set loads [expr {[dict exists $::clock_loads $name] ? [dict get $::clock_loads $name] : {}}]
    set result 0
    foreach load $loads {
        if {[dict exists $::clock_cells $load]} {
            set result [serves_spares $load]
        } else {
            set result [expr {[dict get $::sink_kinds $load] eq "register" && [string match spare_* $load]}]
        }
        if {!$result} { break }
    }
    dict set ::serves_spares $name $result
    return $result
}

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
    return glue
}

# ============================================================================
# Power of every cell
# ============================================================================
set scene [sta::cmd_scene]
set rows {}
set registers {}
set spare_of [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL"} {
        error "power breakdown: no database instance $name"
    }
    set kind [master_kind [$db_inst getMaster]]
    switch $kind {
        physical { continue }
        block    { continue }
    }
    if {[dict exists $clock_cells $name]} {
        set class [expr {$kind eq "gate" ? "clock_gate" : "clock_tree"}]
    } elseif {$kind eq "gate"} {
        set class clock_gate
    } elseif {$kind eq "register"} {
        set class register
        lappend registers $inst
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set class hold
    } elseif {[regexp {^(rebuffer|split|input|output|load_slew|max_length|wire|max_cap|fanout)[0-9]+$} $name]} {
        set class repair
    } else {
        set class logic
    }
    if {[string match spare_* $name]} {
        set spare 1
    } elseif {[dict exists $clock_cells $name]} {
        set spare [serves_spares $name]
    } else {
        set spare 0
    }
    set power [sta::instance_power $inst $scene]
    if {[llength $power] != 4} {
        error "power breakdown: no power for $name"
    }
    lappend rows [list $name [get_property $inst ref_name] $class [unit_of $name] {*}$power]
    dict set spare_of $name $spare
}

# Registers with their data still: the part of internal power that the
# clock pin draws
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "output" || $port in {D SI SE}} {
            set_power_activity -pins $pin -activity 0 -duty 0
        }
    }
}
set still [dict create]
foreach inst $registers {
    dict set still [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst $scene] 0]
}

set table [open $out w]
puts $table "instance\tcell\tclass\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_internal_w\tspare"
set spare_cells 0
set spare_clock_cells 0
foreach row $rows {
    set name [lindex $row 0]
    set clock_pin [expr {[dict exists $still $name] ? [dict get $still $name] : 0.0}]
    set spare [dict get $spare_of $name]
    if {[string match spare_* $name]} {
        incr spare_cells
    } elseif {$spare} {
        incr spare_clock_cells
    }
    puts $table [join [concat $row [list $clock_pin $spare]] \t]
}
close $table
puts "power breakdown: [llength $rows] cells, [dict size $clock_cells] on clock nets, $clock_sinks clock sinks"
puts "power breakdown: $spare_cells spare cells, $spare_clock_cells clock cells that serve spare flops alone"

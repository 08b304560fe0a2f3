# ----------------------------------------------------------------------------
# flat_design.tcl  Top and tiles linked for one mode and corner
# ----------------------------------------------------------------------------
# FLAT_TILES=netlist links every tile instance from the tile's final netlist
# and parasitics. FLAT_TILES=views times each tile by its Liberty view and
# abstract, as sign-off times the top.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tiles  $::env(FLAT_TILES)
set builds $::env(FLAT_BUILD)
set build  $builds/mlse_top

source flow/settings/platform.tcl
source flow/settings/mlse_top.tcl

set top_netlist  $build/6_final.v
set top_spef     $build/6_final.spef
set tile_netlist $builds/mlse_tile/6_final.v
set tile_spef    $builds/mlse_tile/6_final.spef
set sdc          constraints/mlse_top.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}

if {$tiles ni {netlist views}} {
    error "FLAT_TILES is $tiles, not netlist or views"
}
if {$tiles eq "netlist"} {
    set inputs [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc]
} else {
    set inputs [list $top_netlist $top_spef {*}[block_libraries $corner] {*}[block_lefs] $sdc]
}
foreach file $inputs {
    if {![file isfile $file]} {
        error "missing input $file"
    }
}

# ============================================================================
# One corner
# ============================================================================
define_corners $corner
foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
}

# ============================================================================
# Netlists
# ============================================================================
# The flat link reads no LEF, so that the tile instances keep their
# hierarchical pins, which the top's parasitics name. Fill and tap cells
# then link as empty boxes.
if {$tiles eq "netlist"} {
    read_verilog $tile_netlist
} else {
    foreach library [block_libraries $corner] {
        read_liberty -corner $corner $library
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [block_lefs]] {
        read_lef $lef
    }
}
read_verilog $top_netlist
link_design mlse_top

set tile_instances [get_cells -filter "ref_name == mlse_tile" *]
if {![llength $tile_instances]} {
    error "no mlse_tile instance in $top_netlist"
}

# ============================================================================
# Parasitics
# ============================================================================
read_spef $top_spef
if {$tiles eq "netlist"} {
    foreach instance $tile_instances {
        read_spef -path [get_full_name $instance] $tile_spef
    }
}

# ============================================================================
# Constraints
# ============================================================================
# The tree is built, so the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Cell arcs
# ============================================================================
# Every gate is timed one switching input at a time, as the kit's Liberty is
# characterized and as sign-off reads it. Left to itself, the layout tool's
# timer adds delay where it takes several inputs of a gate to switch
# together, and it picks other gates in each of the two links (record 27).
source tools/layout_options.tcl
time_inputs_alone

# ============================================================================
# Completeness
# ============================================================================
# A driver that the parasitics miss counts where its net has a load, a cell
# input or an output port. The adders' internal carry outputs are left open,
# and OpenROAD's extraction, which the flow's final step and sign-off both
# run, writes no net for an input port without a load. Neither is counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "unparsed parasitic annotation report"
}
set unannotated {}
set open_ports {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    set is_port 0
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
        if {[llength $driver] != 1 || [get_property $driver direction] ne "input"} {
            error "unparsed line of the parasitic annotation report: $line"
        }
        set is_port 1
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {[llength $net]} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                         + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} {
        lappend unannotated "$name (net [get_full_name $net])"
    } elseif {$is_port} {
        lappend open_ports $name
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
}
if {[llength $open_ports]} {
    puts "note: [llength $open_ports] input ports without loads have no parasitics, first [lindex $open_ports 0]"
}

# Every register must be clocked, or its paths would pass unseen
set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
set register_count [llength [all_registers -clock_pins]]
if {[dict size $clocked] != $register_count} {
    error "[expr {$register_count - [dict size $clocked]}] of $register_count registers have no clock"
}

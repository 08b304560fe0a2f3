# ----------------------------------------------------------------------------
# eco_top.tcl  ECO 2 on the released top's routed database
# ----------------------------------------------------------------------------
# ECO 2 builds STATUS[2] (DROPPED), IRQ_ENABLE[1] and the new irq term from
# spare cells and new wires alone: no cell is added, removed, moved or
# resized. The stage runs in sessions, chosen by ECO_PART:
#   taps   the release's setup slack at SS on every net that the change taps
#          or breaks, against the delay that it adds there
#   edit   the netlist change, incremental routing, the list of spare cells
#          used and the new scan chain list
#   hold   hold at FF on the edited database, functional and shift, on every
#          new path into axi_clk registers and every new scan stitch
#   setup  setup at SS on the edited database at the same nets
# The edited database becomes 6_1_fill.odb only once every session has passed.

source flow/load.tcl

set part all
if {[info exists ::env(ECO_PART)]} {
    set part $::env(ECO_PART)
}
set release_db   $::env(ECO_FROM)
set release_spef $::env(ECO_SPEF)
set block_name   [file rootname [file tail $release_db]]

# ============================================================================
# Settings
# ============================================================================
# Setup slack that a tapped or broken net must keep above the delay that the
# change adds there, and the AXI input paths that are never tapped or broken
set tap_margin        5.0
set thin_axi_slack    50.0

# Delay that a tap adds by its load and a wire of up to 25 um, and the two
# new gates in series of an OR term with their wires, at SS, in ps
set tap_delay         20.0
set gate_delay        70.0

# Hold delay from spare cells, in the order from the new logic to the pin
set irq_enable_delay  {BUFx2}
set stitch_in_delay   {BUFx2}
set stitch_out_delay  {BUFx2}

# DROPPED leaves its island through a driver and repeaters along the band
set dropped_repeaters {BUFx2 BUFx2 BUFx2}

# ============================================================================
# Database queries
# ============================================================================
proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: pin $pin of [$inst getName] is open"
    }
    return $net
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_inst {net} {
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
        error "eco: net [$net getName] has no driving cell"
    }
    return [$iterm getInst]
}

proc input_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A buffer or inverter of the hold repair or the rebuffering, which the walk
# back from a register's D pin passes
proc is_buffer {inst} {
    return [regexp {^(HB[0-9]|BUFx)} [master_of $inst]]
}

# Walks back from a pin through buffers to the first logic gate; returns
# that gate and the pin of the first buffer (or of the start pin) that its
# output drives
proc gate_behind {inst pin} {
    set load_inst $inst
    set load_pin  $pin
    set net [pin_net $inst $pin]
    set driver [driver_inst $net]
    while {[is_buffer $driver]} {
        set load_inst $driver
        set load_pin  A
        set net [pin_net $driver A]
        set driver [driver_inst $net]
    }
    return [list $driver $load_inst $load_pin]
}

# Output net of an inverter whose input is the given net, the true value of
# a flop's QN
proc inverted_net {net} {
    foreach iterm [input_iterms $net] {
        set inst [$iterm getInst]
        if {[string match INVx* [master_of $inst]]} {
            return [pin_net $inst Y]
        }
    }
    error "eco: no inverter on [$net getName]"
}

# ============================================================================
# Points of the change
# ============================================================================
# Every point is found from the released netlist by its structure, from the
# registers of the register file and the counters. Each is a net that the
# change taps (loads) or breaks (a new gate between the driver and a load).
proc find_points {} {
    set points [dict create]

    # irq: the AND of DONE, IRQ_ENABLE[0] and not axi_reset reaches the irq
    # register through hold buffers. The new term joins behind them, since a
    # clk register launches it one clk period before the axi_clk edge that
    # takes it.
    set irq [inst_named {u_regs.irq$_SDFF_PP0_}]
    lassign [gate_behind $irq D] irq_gate
    if {[master_of $irq_gate] ne "AND3x1_ASAP7_75t_R"} {
        error "eco: the irq register's D is driven by [master_of $irq_gate], not an AND3"
    }
    dict set points irq_term [list break [pin_net $irq D] $irq D]
    set enable [inst_named {u_regs.irq_enable$_SDFFE_PP0P_}]
    set done   [inst_named {u_regs.status_done$_SDFFE_PP0P_}]
    set enable_true [inverted_net [pin_net $enable QN]]
    set done_true   [inverted_net [pin_net $done QN]]

    # Not axi_reset, the AND3's third input. The buffered axi_reset itself
    # also feeds a gate of the thinnest AXI input path.
    foreach pin {A B C} {
        set net [pin_net $irq_gate $pin]
        if {$net ne $enable_true && $net ne $done_true} {
            dict set points axi_reset_n [list tap $net]
        }
    }
    if {![dict exists $points axi_reset_n]} {
        error "eco: no reset term on [$irq_gate getName]"
    }

    # Read data bits 1 and 2: the read value enters an AO32 behind the AO21
    # that holds s_axi_rdata while no read is accepted
    foreach bit {1 2} {
        set rdata [inst_named "u_regs.s_axi_rdata\\\[$bit\\\]\$_DFFE_PP_"]
        lassign [gate_behind $rdata D] hold_gate
        if {![string match AO21x* [master_of $hold_gate]]} {
            error "eco: s_axi_rdata\[$bit\] is held by [master_of $hold_gate], not an AO21"
        }
        set accept_gate [driver_inst [pin_net $hold_gate B]]
        if {![string match AO32x* [master_of $accept_gate]]} {
            error "eco: s_axi_rdata\[$bit\] takes its read value through [master_of $accept_gate], not an AO32"
        }
        dict set points read_value_$bit [list break [pin_net $accept_gate B2] $accept_gate B2]
    }

    # STATUS select: the AND4 that gates DONE into bit 1 of the read value
    foreach iterm [input_iterms $done_true] {
        set inst [$iterm getInst]
        if {[string match AO32x* [master_of $inst]] && [[$iterm getMTerm] getName] eq "A1"} {
            dict set points status_select [list tap [pin_net $inst A2]]
        }
    }
    if {![dict exists $points status_select]} {
        error "eco: no read term of DONE"
    }

    # IRQ_ENABLE select: the AND4 that reads IRQ_ENABLE[0] into bit 0, whose
    # other three inputs are the word's decode
    set select_gate {}
    foreach iterm [input_iterms $enable_true] {
        set inst [$iterm getInst]
        if {[string match AND4x* [master_of $inst]]} {
            set select_gate $inst
            set select_pin [[$iterm getMTerm] getName]
        }
    }
    if {$select_gate eq ""} {
        error "eco: no read term of IRQ_ENABLE\[0\]"
    }
    set decode {}
    foreach pin {A B C D} {
        if {$pin ne $select_pin} {
            lappend decode [pin_net $select_gate $pin]
        }
    }
    foreach net $decode name {enable_select_a enable_select_b enable_select_c} {
        dict set points $name [list tap $net]
    }

    # IRQ_ENABLE[0]'s next state is an AO33 of not reset, the write enable of
    # the word and its complement, the data bit and the register itself
    lassign [gate_behind $enable D] enable_gate
    if {![string match AO33x* [master_of $enable_gate]]} {
        error "eco: IRQ_ENABLE\[0\] is loaded through [master_of $enable_gate], not an AO33"
    }
    dict set points enable_write     [list tap [pin_net $enable_gate B2]]
    dict set points enable_keep      [list tap [pin_net $enable_gate A2]]

    # Leaves of the settings clock, behind the clock gate of IRQ_ENABLE[0]
    set net [pin_net $enable CLK]
    while {[is_buffer [driver_inst $net]]} {
        set net [pin_net [driver_inst $net] A]
    }
    set leaves {}
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [input_iterms $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend front [pin_net $inst Y]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && $net ni $leaves} {
                lappend leaves $net
            }
        }
    }
    dict set points settings_leaves $leaves

    # Write data bit 1 behind its input buffer, past the hold buffers
    set port [[ord::get_db_block] findBTerm {s_axi_wdata[1]}]
    set net [$port getNet]
    set driver {}
    while {1} {
        set loads [input_iterms $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            break
        }
        set net [pin_net [[lindex $loads 0] getInst] Y]
    }
    dict set points write_data [list tap $net]

    # Counter clear, active low: the term that every DROPS bit's next state
    # shares, on the C1 pin of the gate in front of drops[0]
    set drops0 [inst_named {u_count.drops[0]$_SDFF_PP0_}]
    lassign [gate_behind $drops0 D] drops_gate
    if {![string match OA331x* [master_of $drops_gate]]} {
        error "eco: drops\[0\] is loaded through [master_of $drops_gate], not an OA331"
    }
    dict set points counter_keep [list tap [pin_net $drops_gate C1]]

    # The registered drop count of the cycle, behind the inverters of the
    # flops' QN, which drive a new wire better than the flops do
    for {set bit 0} {$bit < 4} {incr bit} {
        set flop [inst_named "u_event.drop_count\\\[$bit\\\]\$_SDFF_PP0_"]
        dict set points drop_count_$bit [list tap [inverted_net [pin_net $flop QN]]]
    }
    return $points
}

# ============================================================================
# Spare cells
# ============================================================================
# Islands by their flop; cells are taken from the island nearest the place
# where they are needed, among those that are still free
proc spare_cells {} {
    set cells [dict create]
    foreach inst [insts_matching spare_*] {
        if {![regexp {^spare_([0-9]+)_([0-9]+)_([A-Za-z0-9]+)_([0-9]+)$} [$inst getName] -> column row kind index]} {
            continue
        }
        dict lappend cells $kind $inst
    }
    return $cells
}

set used [dict create]

proc take_spare {kind near role} {
    set best {}
    set best_distance 1e9
    foreach inst [dict get $::spares $kind] {
        if {[dict exists $::used [$inst getName]]} {
            continue
        }
        set d [distance [centre $inst] $near]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $kind"
    }
    dict set ::used [$best getName] $role
    # The islands are fixed and kept from repair; the change lifts that for
    # the cells it wires and sets it again once they are connected
    $best setDoNotTouch 0
    return $best
}

# The spare flop that becomes IRQ_ENABLE[1]: the one nearest IRQ_ENABLE[0]
proc irq_enable_spare {} {
    set place [centre [inst_named {u_regs.irq_enable$_SDFFE_PP0P_}]]
    set best {}
    set best_distance 1e9
    foreach inst [dict get $::spares SDFHx1] {
        set d [distance [centre $inst] $place]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

proc island_of {inst} {
    regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> island
    return $island
}

# Tie nets of an island
proc tie_net {inst level} {
    set island [island_of $inst]
    set kind [expr {$level ? "TIEHIx1" : "TIELOx1"}]
    set pin  [expr {$level ? "H" : "L"}]
    return [pin_net [inst_named ${island}_${kind}_0] $pin]
}

# Connects an input of a spare cell, cutting its tie
proc wire_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        with_net_free $old { $iterm disconnect }
    }
    with_net_free $net { $iterm connect $net }
    lappend ::touched $net
}

# Tie nets are kept from repair as their islands are; a change of their pins
# lifts that for the moment
proc with_net_free {net script} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    uplevel 1 $script
    $net setDoNotTouch $kept
}

# Ties an input to the island's high or low net, cutting a tie of the other
# level
proc tie_input {inst pin level} {
    set net [tie_net $inst $level]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq $net} {
        return
    }
    wire_input $inst $pin $net
}

# A new net on a spare cell's output
proc output_of {inst name} {
    set iterm [$inst findITerm [expr {[string match SDFH* [master_of $inst]] ? "QN" : "Y"}]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    lappend ::touched $net
    return $net
}

# Centre of the cells on a list of nets
proc nets_centre {nets} {
    set x 0.0
    set y 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A chain of spare delay cells from a net, towards a place; XOR2 passes its
# A input with B tied low
proc delay_chain {net kinds near role} {
    set index 0
    foreach kind $kinds {
        set cell [take_spare ${kind} $near "$role, hold delay [incr index]"]
        switch -glob $kind {
            XOR2* {
                wire_input $cell A $net
                tie_input $cell B 0
            }
            default {
                wire_input $cell A $net
            }
        }
        set net [output_of $cell "eco2_[regsub -all {[^A-Za-z0-9]} $role _]_delay_$index"]
    }
    return $net
}

# A driver and repeaters for a long net, each at its share of the way
proc repeat {net from to kinds role} {
    set count [llength $kinds]
    set index 0
    foreach kind $kinds {
        set share [expr {double($index) / $count}]
        set near [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                       [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        incr index
        set cell [take_spare $kind $near "$role, repeater $index"]
        wire_input $cell A $net
        set net [output_of $cell "eco2_[regsub -all {[^A-Za-z0-9]} $role _]_$index"]
    }
    return $net
}

# ============================================================================
# Scan chains
# ============================================================================
# A stitch runs from a flop's QN through buffers to the next flop's SI. The
# chains are walked from their scan_in ports.
# The scan input that a net reaches through buffers, with the buffers; a
# flop's SI is taken before any buffer on the same net
proc next_scan_input {net depth} {
    set buffers {}
    foreach iterm [input_iterms $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list $iterm {}]
        }
        if {[is_buffer [$iterm getInst]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend buffers [$iterm getInst]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach buffer $buffers {
        set found [next_scan_input [pin_net $buffer Y] [expr {$depth - 1}]]
        if {$found ne ""} {
            lassign $found iterm rest
            return [list $iterm [concat [list $buffer] $rest]]
        }
    }
    return {}
}

proc chain_members {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
        set found [next_scan_input $net 8]
        if {$found eq ""} {
            break
        }
        set flop [[lindex $found 0] getInst]
        lappend members $flop
        set net [pin_net $flop QN]
    }
    return $members
}

proc write_chains {path} {
    set block [ord::get_db_block]
    set file [open $path w]
    puts $file "chain\tclock\tlength\tfirst\tlast"
    foreach index [lsort -integer $::chain_indices] {
        set members [chain_members $index]
        set clock [dict get $::chain_clocks $index]
        puts $file "$index\t$clock\t[llength $members]\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
        if {[llength $members] > 300} {
            error "eco: scan chain $index holds [llength $members] flops"
        }
    }
    close $file
}

# Clock of each chain, from the release's chain list
proc read_chain_list {path} {
    set file [open $path r]
    gets $file
    set ::chain_indices {}
    set ::chain_clocks [dict create]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] index clock
        lappend ::chain_indices $index
        dict set ::chain_clocks $index $clock
    }
    close $file
}

# ============================================================================
# Timing of the points and the new paths
# ============================================================================
proc driver_pin {net} {
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
        error "eco: no driver on [$net getName]"
    }
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_slack {net kind} {
    return [get_property [driver_pin $net] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
}

proc pin_slack {inst pin kind} {
    return [get_property [get_pins "[$inst getName]/$pin"] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Nets on the AXI input paths whose setup slack is under the limit
proc thin_axi_nets {limit} {
    set nets [dict create]
    set paths [find_timing_paths -from [get_ports s_axi_*] -path_delay max -group_path_count 5000 \
                   -endpoint_path_count 20 -slack_max $limit -sort_by_slack]
    # Every net into a gate of such a path counts, since the timer takes a
    # gate's output slew from the slowest of its inputs
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [get_cells -quiet -of_objects $pin]
            set pins [expr {$inst eq "" ? [list $pin] : [get_pins -quiet -of_objects $inst -filter "direction == input"]}]
            foreach side $pins {
                set net [get_nets -quiet -of_objects $side]
                if {$net ne ""} {
                    dict set nets [plain [get_full_name $net]] [get_property $path slack]
                }
            }
        }
    }
    return [list [llength $paths] $nets]
}

# A session of one corner on a database and its parasitics, with the
# sign-off's constraints of a mode
proc open_session {db spef mode} {
    set ::flow_sdc constraints/mlse_top.$mode.sdc
    read_db $db
    set_wire_values
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $spef
    read_constraints_on_wires [list read_spef $spef]
    time_inputs_alone
}

proc run_part {name corners} {
    exec env ECO_PART=$name FLOW_CORNERS=$corners \
        [info nameofexecutable] -no_init -no_splash -threads $::threads -exit flow/eco_top.tcl \
        >& $::build/logs/eco_$name.log
}

proc extract {name} {
    exec env FLOW_LEVEL=$::level FLOW_BUILD=$::build EXTRACT_DEF=$::build/$name.def EXTRACT_SPEF=$::build/$name.spef \
        openroad -no_init -no_splash -threads $::threads -exit flow/extract.tcl >& $::build/logs/${name}_extract.log
}

# ============================================================================
# The change
# ============================================================================
# Breaking a net moves one of its loads onto the new gate's output
proc break_net {point new_net} {
    lassign $point kind net load_inst load_pin
    set iterm [$load_inst findITerm $load_pin]
    $iterm disconnect
    $iterm connect $new_net
    lappend ::touched $net $new_net
}

proc point_net {name} {
    return [lindex [dict get $::points $name] 1]
}

proc make_change {} {
    set block [ord::get_db_block]
    set p $::points

    # Places where each group of gates is needed
    set enable   [inst_named {u_regs.irq_enable$_SDFFE_PP0P_}]
    set irq_load [lindex [dict get $p irq_term] 2]
    set read_1   [lindex [dict get $p read_value_1] 2]
    set read_2   [lindex [dict get $p read_value_2] 2]
    set count_nets {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend count_nets [point_net drop_count_$bit]
    }
    set count_place [nets_centre [concat $count_nets [list [point_net counter_keep]]]]

    # DROPPED: not ((DROPPED or drop count not 0) and not clear), as an
    # OAI21 and an inverter, with the nonzero test as two NORs of the count
    # bits and a NAND, in the island nearest the drop count's flops
    set drivers {}
    foreach net $count_nets {
        lappend drivers [centre [driver_inst $net]]
    }
    set count_place [list [::tcl::mathop::+ {*}[lmap point $drivers {lindex $point 0}]] \
                          [::tcl::mathop::+ {*}[lmap point $drivers {lindex $point 1}]]]
    set count_place [lmap value $count_place {expr {$value / 4.0}}]
    set dropped  [take_spare SDFHx1 $count_place "DROPPED register (STATUS\[2\])"]
    set place    [centre $dropped]
    set low      [take_spare NOR2x1  $place "drop_count\[1:0\] is 0"]
    set high     [take_spare NOR2x1  $place "drop_count\[3:2\] is 0"]
    set some     [take_spare NAND2x1 $place "drop_count not 0"]
    set true     [take_spare INVx2   $place "DROPPED true output"]
    set next_n   [take_spare OAI21x1 $place "DROPPED next state, inverted"]
    set next     [take_spare INVx2   $place "DROPPED next state"]
    wire_input $low  A [point_net drop_count_0]
    wire_input $low  B [point_net drop_count_1]
    wire_input $high A [point_net drop_count_2]
    wire_input $high B [point_net drop_count_3]
    wire_input $some A [output_of $low eco2_drops_low_none]
    wire_input $some B [output_of $high eco2_drops_high_none]
    wire_input $true A [output_of $dropped eco2_dropped_n]
    set dropped_q [output_of $true eco2_dropped_local]
    wire_input $next_n A1 $dropped_q
    wire_input $next_n A2 [output_of $some eco2_drops_some]
    wire_input $next_n B  [point_net counter_keep]
    wire_input $next A [output_of $next_n eco2_dropped_next_n]
    wire_input $dropped D [output_of $next eco2_dropped_next]

    # DROPPED runs along the band to the register file behind a driver and
    # repeaters, evenly spaced
    set far [centre $read_2]
    set dropped_far [repeat $dropped_q $place $far $::dropped_repeaters "DROPPED to the register file"]

    # IRQ_ENABLE[1]: the spare flop of the island nearest IRQ_ENABLE[0],
    # clocked behind the settings gate as IRQ_ENABLE[0] is
    set flop     [irq_enable_spare]
    dict set ::used [$flop getName] "IRQ_ENABLE\[1\] register"
    set ::reclocked $flop
    set place    [centre $flop]
    set true     [take_spare INVx2   $place "IRQ_ENABLE\[1\] true output"]
    set mux      [take_spare AOI22x1 $place "IRQ_ENABLE\[1\] write or keep"]
    set reset    [take_spare NOR2x1  $place "IRQ_ENABLE\[1\] axi_reset term"]
    set axi_reset [take_spare INVx2  $place "axi_reset"]
    wire_input $axi_reset A [point_net axi_reset_n]
    set axi_reset_q [output_of $axi_reset eco2_axi_reset]
    set enable_n [output_of $flop eco2_irq_enable_dropped_n]
    wire_input $true A $enable_n
    set enable_q [output_of $true eco2_irq_enable_dropped]
    wire_input $mux A1 [point_net enable_write]
    wire_input $mux A2 [point_net write_data]
    wire_input $mux B1 [point_net enable_keep]
    wire_input $mux B2 $enable_q
    wire_input $reset A [output_of $mux eco2_irq_enable_mux_n]
    wire_input $reset B $axi_reset_q
    set d_net [delay_chain [output_of $reset eco2_irq_enable_next] $::irq_enable_delay $place "IRQ_ENABLE\[1\] next state"]
    wire_input $flop D $d_net

    # Its clock moves from the clk leaf to IRQ_ENABLE[0]'s leaf of the
    # settings clock
    set clock_iterm [$flop findITerm CLK]
    set ::old_clock [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect [point_net enable_clock]
    lappend ::touched $::old_clock [point_net enable_clock]

    # irq: the AND3 of DONE, behind its hold buffers, takes an OR with
    # DROPPED and IRQ_ENABLE[1] and not axi_reset
    set place    [centre $irq_load]
    set both_n   [take_spare NAND2x1 $place "DROPPED and IRQ_ENABLE\[1\], inverted"]
    set both     [take_spare NOR2x1  $place "DROPPED and IRQ_ENABLE\[1\] and not axi_reset"]
    set irq_or   [take_spare AOI22x1 $place "irq next state, inverted"]
    set irq_inv  [take_spare INVx2   $place "irq next state"]
    wire_input $both_n A $dropped_far
    wire_input $both_n B $enable_q
    wire_input $both A [output_of $both_n eco2_irq_dropped_n]
    wire_input $both B $axi_reset_q
    wire_input $irq_or A1 [point_net irq_term]
    tie_input  $irq_or A2 1
    wire_input $irq_or B1 [output_of $both eco2_irq_dropped]
    tie_input  $irq_or B2 1
    wire_input $irq_inv A [output_of $irq_or eco2_irq_next_n]
    break_net [dict get $p irq_term] [output_of $irq_inv eco2_irq_next]

    # Read bit 1: IRQ_ENABLE[1] where the IRQ_ENABLE word is read, as
    # (decode and IRQ_ENABLE[1]) or the value, by two NANDs and an OAI21
    set place    [centre $read_1]
    set half     [take_spare NAND2x1 $place "IRQ_ENABLE read decode, first half"]
    set term     [take_spare NAND2x1 $place "IRQ_ENABLE read decode and IRQ_ENABLE\[1\]"]
    set value_n  [take_spare INVx2   $place "read value bit 1, inverted"]
    set read_or  [take_spare OAI21x1 $place "read value bit 1 with IRQ_ENABLE\[1\]"]
    wire_input $half A [point_net enable_select_a]
    wire_input $half B [point_net enable_select_b]
    wire_input $term A [point_net enable_select_c]
    wire_input $term B $enable_q
    wire_input $value_n A [point_net read_value_1]
    wire_input $read_or A1 [output_of $half eco2_enable_select_n]
    wire_input $read_or A2 [output_of $term eco2_enable_read_n]
    wire_input $read_or B [output_of $value_n eco2_read_value_1_n]
    break_net [dict get $p read_value_1] [output_of $read_or eco2_read_value_1]

    # Read bit 2: DROPPED where STATUS is read
    set place    [centre $read_2]
    set read_nor [take_spare AOI22x1 $place "read value bit 2 with DROPPED, inverted"]
    set read_inv [take_spare INVx2   $place "read value bit 2 with DROPPED"]
    wire_input $read_nor A1 [point_net read_value_2]
    tie_input  $read_nor A2 1
    wire_input $read_nor B1 [point_net status_select]
    wire_input $read_nor B2 $dropped_far
    wire_input $read_inv A [output_of $read_nor eco2_read_value_2_n]
    break_net [dict get $p read_value_2] [output_of $read_inv eco2_read_value_2]
}

# The reclocked flop leaves its clk chain, whose neighbours are joined, and
# is stitched into the axi_clk chain at the stitch nearest to it. A stitch
# with hold buffers is split between two of them, so that each new stitch
# keeps some of the delay that the release put there.
proc restitch {flop} {
    set in_net  [pin_net $flop SI]
    set out_net [pin_net $flop QN]
    lassign [next_scan_input $out_net 8] next_iterm next_buffers
    if {$next_iterm eq ""} {
        error "eco: [$flop getName] drives no scan input"
    }
    if {[llength $next_buffers]} {
        set next_iterm [[lindex $next_buffers 0] findITerm A]
    }
    $next_iterm disconnect
    $next_iterm connect $in_net
    lappend ::touched $in_net $out_net
    set ::left [list [[$next_iterm getInst] getName] [$next_iterm getInst]]
    puts "eco: [$flop getName] leaves its chain, [[$next_iterm getInst] getName] now takes [$in_net getName]"

    # Stitches of the axi_clk chain
    set index {}
    dict for {chain clock} $::chain_clocks {
        if {$clock eq "axi_clk"} {
            set index $chain
        }
    }
    if {$index eq ""} {
        error "eco: no axi_clk chain"
    }
    set place [centre $flop]
    set best {}
    set best_distance 1e9
    set members [chain_members $index]
    foreach from [lrange $members 0 end-1] {
        lassign [next_scan_input [pin_net $from QN] 8] to buffers
        set d [distance [centre $from] $place]
        if {[llength $buffers] >= 2} {
            set d [expr {$d - 1000}]
        }
        if {$d < $best_distance} {
            set best [list $from $to $buffers]
            set best_distance $d
        }
    }
    lassign $best from to buffers
    if {[llength $buffers] >= 2} {
        set split [expr {[llength $buffers] / 2}]
        set net [pin_net [lindex $buffers [expr {$split - 1}]] Y]
        set load_iterm [[lindex $buffers $split] findITerm A]
    } elseif {[llength $buffers] == 1} {
        set net [pin_net [lindex $buffers 0] Y]
        set load_iterm $to
    } else {
        set net [pin_net $from QN]
        set load_iterm $to
    }
    set in [delay_chain $net $::stitch_in_delay [centre $flop] "IRQ_ENABLE\[1\] scan input"]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $in
    set out [delay_chain $out_net $::stitch_out_delay [centre $flop] "IRQ_ENABLE\[1\] scan output"]
    $load_iterm disconnect
    $load_iterm connect $out
    lappend ::touched $net $in $out
    puts "eco: [$flop getName] joins axi_clk chain $index after [$from getName] ([llength $buffers] stitch buffers), before [[$to getInst] getName]"
    set ::stitch [list [$from getName] [[$to getInst] getName]]
    set ::stitch_next [$to getInst]
}

# ============================================================================
# Sessions
# ============================================================================
read_chain_list $::env(ECO_CHAINS)
set routed    $build/eco_routed
set tap_file  $build/reports/eco_taps.tsv
set end_file  $build/reports/eco_endpoints.tsv

# Release slack at SS on every point, against what the change adds there
if {$part eq "taps"} {
    open_session $release_db $release_spef func
    set points [find_points]
    lassign [thin_axi_nets $thin_axi_slack] thin_paths thin

    # IRQ_ENABLE[1]'s clock: the nearest leaf of the settings clock that
    # reaches no register of a thin AXI input path
    set spares [spare_cells]
    set place [centre [irq_enable_spare]]
    set leaves [lsort -real -index 0 [lmap net [dict get $points settings_leaves] {
        list [distance [centre [driver_inst $net]] $place] $net
    }]]
    dict unset points settings_leaves
    foreach leaf $leaves {
        set net [lindex $leaf 1]
        if {![dict exists $thin [plain [$net getName]]]} {
            dict set points enable_clock [list tap $net]
            break
        }
    }
    if {![dict exists $points enable_clock]} {
        error "eco: every leaf of the settings clock reaches a thin AXI input path"
    }
    set file [open $build/reports/eco_clock_leaf.txt w]
    puts $file [[lindex [dict get $points enable_clock] 1] getName]
    close $file
    set report [open $tap_file w]
    puts $report "point\tuse\tnet\trelease_slack_ps\tadded_ps\tverdict"
    set failed 0
    foreach name [lsort [dict keys $points]] {
        lassign [dict get $points $name] kind net
        set slack [net_slack $net max]
        set added [expr {$kind eq "tap" ? $tap_delay : $gate_delay}]
        set verdict ok
        if {[dict exists $thin [plain [$net getName]]]} {
            set verdict "on a thin AXI input path"
            incr failed
        } elseif {$slack - $added < $tap_margin} {
            set verdict "slack short of [format %.1f [expr {$added + $tap_margin}]] ps"
            incr failed
        }
        puts $report "$name\t$kind\t[$net getName]\t[format %.2f $slack]\t[format %.1f $added]\t$verdict"
    }
    close $report
    puts "eco: $thin_paths AXI input paths under $thin_axi_slack ps, [dict size $thin] nets on them"
    if {$failed} {
        error "eco: $failed points fail the tap rule, see $tap_file"
    }
    puts "eco: [dict size $points] points keep their slack"
}

# The change and its routes
if {$part eq "edit"} {
    read_db $release_db
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set points [find_points]
    dict unset points settings_leaves
    set file [open $build/reports/eco_clock_leaf.txt r]
    dict set points enable_clock [list tap [[ord::get_db_block] findNet [string trim [read $file]]]]
    close $file
    foreach index $chain_indices {
        set length [llength [chain_members $index]]
        if {$length == 0} {
            error "eco: scan chain $index could not be walked"
        }
    }
    set spares [spare_cells]
    set touched {}
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [master_of $inst]]
    }

    global_route -start_incremental
    make_change
    restitch $reclocked

    # Every cell stays where and what it was
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr count
        if {[dict get $before [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient] [master_of $inst]]} {
            error "eco: [$inst getName] moved or changed"
        }
    }
    if {$count != [dict size $before]} {
        error "eco: [expr {$count - [dict size $before]}] cells added"
    }

    set nets [dict create]
    foreach net $touched {
        dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach name [dict keys $used] {
        [inst_named $name] setDoNotTouch 1
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/eco_route_drc.rpt
    check_placement
    puts "eco: [dict size $used] spare cells used, [dict size $nets] nets routed again"

    write_db  $routed.odb
    write_def $routed.def

    # Spare cells used, and what each became
    set file [open $build/reports/eco_spare_used.tsv w]
    puts $file "instance\tcell\tbecomes"
    foreach name [lsort -dictionary [dict keys $used]] {
        puts $file "$name\t[master_of [inst_named $name]]\t[dict get $used $name]"
    }
    close $file
    write_chains $build/reports/scan_chains.tsv

    # Ends of the new paths, for the timing sessions
    set file [open $end_file w]
    puts $file "pin\tmode\tpath"
    puts $file "[$reclocked getName]/D\tfunc\tIRQ_ENABLE\[1\] next state"
    puts $file "[$reclocked getName]/SI\tshift\tnew stitch into IRQ_ENABLE\[1\]"
    puts $file "[[inst_named {u_regs.irq$_SDFF_PP0_}] getName]/D\tfunc\tirq next state"
    foreach bit {1 2} {
        puts $file "u_regs.s_axi_rdata\[$bit\]\$_DFFE_PP_/D\tfunc\tread data bit $bit"
    }
    puts $file "[$stitch_next getName]/SI\tshift\tnew stitch out of IRQ_ENABLE\[1\]"
    puts $file "[lindex $left 0]/[expr {[string match SDFH* [master_of [lindex $left 1]]] ? "SI" : "A"}]\tshift\tjoined clk chain"
    close $file
}

# Hold at FF on the edited database, in each mode
if {$part in {hold_func hold_shift}} {
    set mode [string range $part 5 end]
    open_session $routed.odb $routed.spef $mode
    set file [open $end_file r]
    gets $file
    set rows {}
    while {[gets $file line] >= 0} {
        lassign [split $line \t] pin pin_mode path
        if {$pin_mode ne $mode} {
            continue
        }
        set sta_pin [get_pins $pin]
        set slack [get_property $sta_pin slack_min]
        lappend rows [list $pin $path $slack]
    }
    close $file
    set report [open $build/reports/eco_hold_$mode.tsv w]
    puts $report "pin\tpath\thold_slack_ps"
    set failed 0
    foreach row $rows {
        lassign $row pin path slack
        puts $report "$pin\t$path\t[format %.2f $slack]"
        if {$slack < 0} {
            incr failed
        }
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $report "worst\twhole design\t[format %.2f $worst]"
    close $report
    report_checks -path_delay min -to [get_pins [lmap row $rows {lindex $row 0}]] -group_path_count 20 \
        -format full_clock_expanded > $build/reports/eco_hold_$mode.txt
    if {$failed || $worst < 0} {
        error "eco: hold at FF misses in $mode, see $build/reports/eco_hold_$mode.tsv"
    }
    puts "eco: hold at FF in $mode holds, worst [format %.2f $worst] ps"
}

# Setup at SS on the edited database at every point
if {$part eq "setup"} {
    open_session $routed.odb $routed.spef func
    set file [open $tap_file r]
    set header [gets $file]
    set lines {}
    while {[gets $file line] >= 0} {
        lappend lines $line
    }
    close $file
    set block [ord::get_db_block]
    set report [open $build/reports/eco_taps_edited.tsv w]
    puts $report "point\tuse\tnet\trelease_slack_ps\tedited_slack_ps"
    foreach line $lines {
        lassign [split $line \t] name kind net_name slack
        set net [$block findNet $net_name]
        puts $report "$name\t$kind\t$net_name\t$slack\t[format %.2f [net_slack $net max]]"
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts $report "worst\t\twhole design\t\t[format %.2f $worst]"
    close $report
    if {$worst < 0} {
        error "eco: setup at SS misses on the edited database, worst [format %.2f $worst] ps"
    }
    puts "eco: setup at SS holds on the edited database, worst [format %.2f $worst] ps"
}

# Every session in turn; the edited database is written as the stage's
# output once its timing has passed
if {$part eq "all"} {
    file delete -force $build/6_1_fill.odb
    run_part taps slow
    run_part edit {slow fast}
    extract eco_routed
    run_part hold_func fast
    run_part hold_shift fast
    run_part setup slow
    file copy -force $routed.odb $build/6_1_fill.odb
    puts "eco: edited database written"
}

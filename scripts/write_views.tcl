# ----------------------------------------------------------------------------
# write_views.tcl  Hand-off views of a hardened level
# ----------------------------------------------------------------------------
# Run once with VIEWS_PART=abstract, then once for each corner (SS, TT, FF).
# Each timing view comes from a session with that corner alone, because with
# several loaded every view gets the slow corner's clock-to-output.

set level    $::env(FLOW_LEVEL)
set database $::env(VIEWS_DB)
set views    $::env(VIEWS_DIR)
set part     $::env(VIEWS_PART)
set routed   $::env(VIEWS_ROUTED)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

if {$part eq "abstract"} {
    set corner SS
} else {
    set corner $part
}
set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}

read_db $database
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

if {$part eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_verilog $views/$level.v

    # A routed level's parasitics are those of its final step, extracted as
    # sign-off extracts them (flow/extract.tcl)
    if {$routed} {
        file copy -force $::env(VIEWS_SPEF) $views/$level.spef
    }

    set ::clock_tree_built $routed
    read_sdc constraints/$level.func.sdc
    write_sdc $views/$level.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing view of the corner
# ----------------------------------------------------------------------------

if {$routed} {
    read_spef $views/$level.spef
} else {
    estimate_parasitics -placement
}

# The views' constraints leave out input drivers, since a driver on the
# clock port would be counted into every arc of the view. They keep the
# tile's derates, which the model writes into its checks alone.
set ::clock_tree_built $routed
read_sdc constraints/$level.views.sdc
if {$routed} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

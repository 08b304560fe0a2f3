# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one level
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl LEVEL FILE_LIST OUT_DIR THREADS SDC

lassign $argv level file_list out_dir threads sdc_file
if {$sdc_file eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl LEVEL FILE_LIST OUT_DIR THREADS SDC"
    exit 2
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# LVT is the main flavour and comes first, SLVT is there for late paths
foreach flavour {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# Cell choice
# The fractional-drive cells stay barred as in the platform, so that layout
# sees the same set. Every register is a DFFHQNx1 of LVT, which the floorplan
# swaps for its scan twin SDFHx1; the one clock gate is the wrapper's ICGx1.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFF* */DH* */DL* */SDF* */ICG*}]
unset_dont_use {DFFHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set list_dir [file dirname $file_list]
set sources  {}
set include_dirs {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
    regsub {(//|#).*$} $line {} line
    set word [string trim $line]
    if {$word eq ""} {
        continue
    }
    if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
        lappend include_dirs $folder
        continue
    }
    if {![file exists $word] && [file exists [file join $list_dir $word]]} {
        set word [file join $list_dir $word]
    }
    lappend sources $word
}
close $list_channel

# Register names
# Every register keeps its place in the source, and its name is the path of
# instances joined by dots, then the register bit and a cell tag, for example
# u_acs.path_metric[3][11]$_DFF_P_. Units are kept as modules, so made-up
# gate names begin with their unit's path too (u_acs._1234_).
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $level]
foreach folder $include_dirs {
    lappend rtl_options -include $folder
}
if {$level eq "mlse_top"} {
    lappend rtl_options -blackbox mlse_tile
    set_keep_hierarchy top_*
} else {
    set_keep_hierarchy tile_*
}
read_rtl {*}$rtl_options $sources

set_thread_count $threads

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis keeps no margin of its own for what placement and the clock tree
# lose, so it builds with a late derate 5% beyond the layout's
set_timing_derate -late 1.10

# An instantiated gate whose enable is held would else be swept away.
# Registers are passed over by their tag, since they have no cell yet.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {\$_[A-Z_]+$} [get_full_name $cell]]} {
        continue
    }
    if {[get_property $cell ref_name] eq "ICGx1_ASAP7_75t_L"} {
        lappend clock_gates $cell
    }
}
set_dont_touch $clock_gates

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results                  > $out_dir/results.txt
report_cell_usage               > $out_dir/cells.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_checks -path_count 8     > $out_dir/timing.txt
report_self_check               > $out_dir/self_check.txt
write_register_record -flat     $out_dir/registers.tsv
write_reference                 $out_dir/reference.v
write_netlist -flat -paths      $out_dir/$level.v

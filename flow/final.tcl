# ----------------------------------------------------------------------------
# final.tcl  Final database, DEF, netlist, parasitics and reports
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 6_1_fill propagated

# The database and DEF come before extraction, which drops the router's
# patches from its own copy
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# Parasitics as sign-off extracts them (flow/extract.tcl)
exec env FLOW_LEVEL=$level EXTRACT_DEF=$build/6_final.def EXTRACT_SPEF=$build/6_final.spef \
    openroad -no_init -no_splash -threads $threads -exit flow/extract.tcl >& $build/logs/6_final_extract.log
read_spef  $build/6_final.spef
read_constraints_on_wires [list read_spef $build/6_final.spef]

report_stage  6_final
report_clocks 6_final
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# odb_export.tcl  DEF and netlist of a layout database
# ----------------------------------------------------------------------------

read_db $::env(EXPORT_FROM)
write_def $::env(EXPORT_DEF)
write_verilog $::env(EXPORT_VERILOG)

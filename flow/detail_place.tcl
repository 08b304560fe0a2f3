# ----------------------------------------------------------------------------
# detail_place.tcl  Electrical repair and legal placement
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 3_4_scan_stitch

# A buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Slew, load, fanout and wire length, scan_en's buffer tree among them
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Legal sites
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place

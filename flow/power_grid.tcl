# ----------------------------------------------------------------------------
# power_grid.tcl  Supply nets and power grid
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage 2_1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source flow/power_grid_$level.tcl
pdngen

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_2_power_grid

# ==========================================================================
# grid.tcl  Power grid and supply checks
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $out_dir/floorplan.odb slow

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/$level/grid.tcl

pdngen

# Cells are not placed yet, so only the shapes are checked here
check_grid -floorplanning

write_db $out_dir/grid.odb

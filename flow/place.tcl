# ==========================================================================
# place.tcl  Global placement, scan chains, repair and legalization
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_chains.tcl

load_checkpoint $out_dir/grid.odb slow
read_constraints
load_wire_models
set_routing_rules
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

set place_density 0.60
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Chain 7 of the top carries the aclk registers
if {$level eq "acq_branch"} {
  set chain_ports {clk {0 1 2 3 4 5 6 7}}
} else {
  set chain_ports {clk {0 1 2 3 4 5 6} aclk {7}}
}
stitch_scan_chains $chain_ports $out_dir/reports/scan_chains.txt

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement

global_connect
detailed_placement
check_placement -verbose -report_file_name $out_dir/reports/check_placement.rpt
optimize_mirroring

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_macros
check_grid
check_constrained

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $out_dir/place.odb
write_def $out_dir/place.def

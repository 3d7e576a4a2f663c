# ==========================================================================
# finish.tcl  Fill, supplies, final database, netlist and parasitics
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $out_dir/eco.odb slow

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break M1.b beside routed Metal1
filler_placement $filler_cells
if {$level eq "stilt_acq" && [info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "stacked"} {
  source $flow_dir/stilt_acq/channel_straps.tcl
  add_channel_straps
}
global_connect
check_placement -verbose -report_file_name $out_dir/reports/final_check_placement.rpt
check_grid

# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $filler_cells $out_dir/final.v

report_design_area

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out_dir/final_nominal.spef

# ==========================================================================
# abstract.tcl  Abstract LEF and one timing view of the branch
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# Views come from the placed branch with ideal clocks and estimated wires,
# until the routed branch replaces them
set corner $::env(CORNER)
set view_dir $out_dir/abstract
file mkdir $view_dir

if {$corner eq "lef"} {
  read_physical_views
  read_db $out_dir/place.odb
  source $flow_dir/abstract_lef.tcl
  write_branch_abstract $view_dir/$level.lef $out_dir/place.def
  exit
}

# Both test inputs stay free in a view, so the top times every mode with it
set ::env(TIMING_VIEW) 1
load_checkpoint $out_dir/place.odb $corner
read_constraints
load_wire_models $corner
set_routing_rules
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

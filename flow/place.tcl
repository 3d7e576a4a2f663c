# ==========================================================================
# place.tcl  Global placement, scan chains, repair and legalization
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_chains.tcl

set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "two_row"}]
load_repair_corners $out_dir/grid.odb
read_constraints
load_wire_models {slow fast}
set_routing_rules
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

# At the top the routability model spreads each net's demand over the
# branches, which have no capacity, and inflates cells without end, so it
# serves the branch only
set place_density 0.60
# At the goal outline the top's cells fill 46% of the free area, and a
# target of 0.60 spread every unit over all of it. The higher target lets
# units gather at their connections, as 0.60 does at the routed outline
# (37% full).
if {$level eq "stilt_acq" && [info exists ::env(TOP_OUTLINE)] && $::env(TOP_OUTLINE) eq "goal"} {
  set place_density 0.85
}
set place_modes -timing_driven
if {$level eq "acq_branch"} {
  lappend place_modes -routability_driven
}
# Stacked top: the demodulator output registers are held at their pins at
# channel B's east end through global placement, so that they draw the
# track loop towards the middle. Left free they followed the loop to the
# north end and sent 111 nets back across bank 3.
set anchored {}
if {$level eq "stilt_acq" && $outline eq "stacked"} {
  foreach bterm [[block] getBTerms] {
    if {![string match dmd_* [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [$bterm getBBox]
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {[$pin xMin] - 40 * [[ord::get_db_tech] getDbUnitsPerMicron] - $width}] [$pin yMin]
      $inst setPlacementStatus FIRM
      lappend anchored $inst
    }
  }
  puts "Demodulator registers held at their pins: [llength $anchored]"
}
global_placement -density $place_density {*}$place_modes -pad_left 1 -pad_right 1
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# The top's crossings of the spine and the corridor (the band, the map
# channels and the west column when stacked), against their budgets
if {$level eq "stilt_acq"} {
  source $flow_dir/stilt_acq/regions.tcl
  after_global_placement
}
# The strip's cuts over its power stores, against their budget
if {$level eq "acq_branch" && $outline eq "stacked"} {
  source $flow_dir/crossings.tcl
  set crossings [count_crossings_strip]
  set handle [open $out_dir/reports/crossings.txt w]
  foreach key {ps_west ps_middle} {
    puts $handle [format "%-16s %5d  at %7.1f um, budget %d" $key [dict get $crossings $key] \
      [dict get $crossings ${key}_x_um] [crossing_budget_stacked $key]]
  }
  close $handle
  puts "Crossings: $crossings"
}

# Partial blockages steer global placement only. The detailed placer takes
# them as hard and would empty the SRAM channels, so they turn soft here.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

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
gather_row_channels_if_stacked
detailed_placement {*}$legalize_args

# Repeaters planned on a straight line across a branch or macro are moved to
# its edge by legalization, so their nets are repaired again where they are
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 10
repair_design -slew_margin 20 -cap_margin 20
gather_row_channels_if_stacked
detailed_placement {*}$legalize_args
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $out_dir/reports/check_placement.rpt

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_macros
check_grid
check_constrained

estimate_parasitics -placement
report_design_area
file delete $out_dir/reports/flow_slack_place.txt
slack_line place $out_dir/reports/flow_slack_place.txt

write_db $out_dir/place.odb
write_def $out_dir/place.def

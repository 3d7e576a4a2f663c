# ==========================================================================
# eco.tcl  Timing and electrical repair on the routed database
# ==========================================================================

# Sourced by route.tcl after detailed routing, in the same session, with
# the routed database loaded and its scaled extraction read per corner.
# Read back in a new session, the router rejected its own off-grid jogs at
# macro, branch and port pins (DRT-1010), so the repair and the reroute of
# the changed nets run here, and every untouched wire stays as routed.

# --------------------------------------------------------------------------
# Misses after routing
# --------------------------------------------------------------------------

proc routed_misses {} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_inputs
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis $test_inputs
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  return [list $setup $hold $electrical]
}

set eco_figures $out_dir/reports/flow_slack_eco.txt
file delete $eco_figures
lassign [routed_misses] setup hold electrical
set handle [open $eco_figures w]
puts $handle [format "routed   setup %.3f ns  hold %.3f ns  electrical %d" $setup $hold $electrical]
close $handle

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "ECO: nothing to repair"
  file copy -force $out_dir/route.odb $out_dir/eco.odb
  return
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set routed_masters [dict create]
foreach inst [[block] getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# New nets take the scaled wire models, extracted nets keep their SPEF
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_last_gasp -max_passes 10 -repair_tns 100
unset_case_analysis $test_inputs
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
repair_design -slew_margin 20 -cap_margin 20
slack_line eco_repair $eco_figures

# Only new and resized cells move
set changed {}
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement {*}$legalize_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out_dir/reports/eco_check_placement.rpt

# Wires of new nets, of nets whose pins changed and of nets on a moved or
# resized cell are routed again
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach net [[block] getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
    dict set reroute $name 1
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [llength $changed] cells new or resized, $destroyed nets rerouted"
global_route -end_incremental -congestion_report_file $out_dir/reports/eco_congestion.rpt

# --------------------------------------------------------------------------
# Reroute
# --------------------------------------------------------------------------

set eco_drc $out_dir/reports/eco_drc.rpt
detailed_route -output_drc $eco_drc -save_guide_updates -verbose 1
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas $diode_cell -ratio_margin 30
  detailed_route -output_drc $eco_drc -save_guide_updates -verbose 1
}
set violations 0
if {[file exists $eco_drc]} {
  set handle [open $eco_drc]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "FIGURES eco drc $violations"
check_antennas -report_file $out_dir/reports/eco_antenna.rpt
if {$violations} {
  write_db $out_dir/eco_failed.odb
  fail "the ECO's reroute left $violations DRC violations, see $eco_drc"
}
write_db $out_dir/eco.odb

read_routed_parasitics $out_dir/eco.odb eco
slack_line eco $eco_figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco_electrical.rpt

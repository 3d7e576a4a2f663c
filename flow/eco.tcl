# ==========================================================================
# eco.tcl  Timing and slew repair on the routed top
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# --------------------------------------------------------------------------
# Views and extracted parasitics
# --------------------------------------------------------------------------

load_repair_corners $out_dir/route.odb

set ::env(TEST_INPUTS_FREE) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_rules
set_dont_use $dont_use_cells

# Wire RC for the nets that the repair makes, as in route.tcl
load_wire_models {slow fast}

# The kit's extraction rules are nominal only, so each corner reads the
# extraction with sign-off's capacitance scale (1.12 slow, 0.88 fast). On
# weak drivers the scale alone moved the worst setup path by 0.5 ns.
set spef_scale [file join [file dirname [file normalize [info script]]] spef_scale.py]
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
proc extract_both {label} {
  global out_dir rcx_rules spef_scale
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/eco_$label.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec python3 $spef_scale \
      $out_dir/eco_$label.spef $out_dir/eco_${label}_$corner.spef $scale
    read_spef -corner $corner $out_dir/eco_${label}_$corner.spef
  }
}
extract_both routed

# Sign-off's 5% OCV
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

slack_line routed
report_check_types -max_slew -max_capacitance -violators

# Cells and connections as routed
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

global_route -start_incremental

# --------------------------------------------------------------------------
# Long clock wires
# --------------------------------------------------------------------------

# A level-5 buffer of the map's gated clock stands about 900 um north of
# its loads, and its wire broke the clock slew limit (708 ps at typ). Two
# repeaters go along the line from the buffer to its loads.
set clock_buffer_cell sg13g2_buf_16
set repeater_count 0
proc split_clock_net {net_name} {
  global clock_buffer_cell repeater_count
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    fail "clock net $net_name not found"
  }
  set driver_box [[[$net getFirstOutput] getInst] getBBox]
  set x0 [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set y0 [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set count [llength $loads]
  if {$count == 0} {
    fail "clock net $net_name has no loads"
  }
  set xs 0
  set ys 0
  foreach pin $loads {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x1 [expr {$xs / $count}]
  set y1 [expr {$ys / $count}]
  foreach fraction {0.67 0.33} {
    set x [expr {($x0 + ($x1 - $x0) * $fraction) / 1000.0}]
    set y [expr {($y0 + ($y1 - $y0) * $fraction) / 1000.0}]
    set name clock_repeater_[incr repeater_count]
    insert_buffer -buffer_cell $clock_buffer_cell -load_pins $loads \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    set loads [get_pins "[$buffer getName]/A"]
    if {[llength $loads] != 1} {
      fail "repeater [$buffer getName] has no input pin in the timer"
    }
  }
  puts "Clock net $net_name: $count loads behind $repeater_count repeaters"
}
split_clock_net clknet_5_8__leaf_u_map.pipe_clk

# --------------------------------------------------------------------------
# Port register skew
# --------------------------------------------------------------------------

# u_map.s1[80] is clocked 0.513 ns ahead of the port registers' mean at
# the slow corner, against 0.5 ns. A buffer on its clock pin alone delays it.
set skew_pin [get_pins {u_map.s1\[80\]_reg/CLK}]
if {[llength $skew_pin] != 1} {
  fail "u_map.s1\[80\]_reg/CLK not found"
}
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $skew_pin \
  -buffer_name port_skew_delay_1 -net_name port_skew_delay_1_net

# --------------------------------------------------------------------------
# Slew, capacitance, setup and hold
# --------------------------------------------------------------------------

repair_design -slew_margin 25 -cap_margin 20
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin 0.10 -skip_buffer_removal -skip_last_gasp -max_passes 10 -repair_tns 100
unset_case_analysis $test_inputs
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

# In shift the tester drives both resets like scan inputs, and sign-off
# checks their hold to the synchronizers' first stages (-0.068 ns at the
# fast corner). The func SDC has no hold check from them, so it is lifted
# for a second hold repair.
unset_path_exceptions -hold -from [get_ports {rst_n aresetn}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
slack_line repaired

# --------------------------------------------------------------------------
# Legalize the changed cells only
# --------------------------------------------------------------------------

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
puts "ECO cells new or resized: [llength $changed]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out_dir/reports/eco_check_placement.rpt

# Wires of every new net, every net whose pins changed and every net on a
# changed cell are routed again. The router rejects its own off-grid jogs
# at macro, branch and port pins when it reads them back (DRT-1010), and a
# split net keeps its old wire with such a jog, so those nets go too.
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach net [[block] getNets] {
  set name [$net getName]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
    dict set reroute $name 1
  }
}
foreach net [[block] getNets] {
  if {[llength [$net getBTerms]]} {
    dict set reroute [$net getName] 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set reroute [$net getName] 1
      break
    }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO nets rerouted: $destroyed"
global_route -end_incremental -congestion_report_file $out_dir/reports/eco_congestion.rpt

# --------------------------------------------------------------------------
# Detailed route and antennas
# --------------------------------------------------------------------------

set drc_report $out_dir/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
}

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "FIGURES eco drc $violations"
check_antennas -report_file $out_dir/reports/eco_antenna.rpt

extract_both eco
slack_line eco
report_check_types -max_slew -max_capacitance -violators
write_db $out_dir/eco.odb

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

# A route with violations goes through the reroute, which reports them
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $violations == 0} {
  puts "ECO: nothing to repair"
  file copy -force $out_dir/route.odb $out_dir/eco.odb
  return
}

# --------------------------------------------------------------------------
# Routed state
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

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The routed nets keep the extraction. Nets that the ECO adds, changes or
# moves are estimated on the scaled wire models: the estimate sets the
# timer's source for them, and the extraction, read again, replaces it for
# the rest. The first ECO had no source and repaired new nets without wire
# (setup +0.048 ns repaired, -0.528 ns extracted, commit fdbffbe).
global_route -start_incremental
proc eco_parasitics {} {
  global out_dir
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/route_$corner.spef
  }
}

# --------------------------------------------------------------------------
# aclk against clk on the extraction (top)
# --------------------------------------------------------------------------

# The tree stage balances aclk against clk on estimates; the extraction
# gives the lag that remains, which is recorded. Shortening the aclk delay
# chain here was tried on the third routed top and not kept: the resizer's
# remove_buffers stopped the incremental global route (GRT-0703), and a
# direct odb edit left the estimate inconsistent (EST-0104).
set aclk_port [[block] findBTerm aclk]
if {$aclk_port ne "NULL"} {
  source /opt/signoff/sdc.tcl
  set lag [expr {[mean_clock_arrival aclk slow] - [mean_clock_arrival clk slow]}]
  set handle [open $eco_figures a]
  puts $handle [format "aclk     %.3f ns after clk at the slow corner" $lag]
  close $handle
}
eco_parasitics

# --------------------------------------------------------------------------
# Hold cells on setup paths
# --------------------------------------------------------------------------

# Hold repair puts its delay cell at a driver for all the loads that lack
# hold on its estimate, so a load on a long path can carry the cell too.
# At the top of commit 435aeb1, u_map.cand[61] to u_map.pair[42] carried
# two 0.67 ns sg13g2_dlygate4sd3_1 and missed setup by 0.061 ns on the
# flow's extraction; one of them sat ahead of a functional load and a scan
# load, and the functional load kept 0.080 ns of hold without it. On each
# path under the setup margin (func mode), each load of a delay cell goes
# back to the cell's input net, and stays there if its hold slack at both
# corners, with the test inputs free, is not negative; a cell left
# without loads is removed. Hold repair afterwards pads the loads that
# still need it, where setup leaves room.
proc bypass_hold_cells {setup_margin} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_inputs
  set cells [dict create]
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_margin -sort_by_slack] {
    incr ends
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[string match sg13g2_dlygate* [get_property [get_property $inst liberty_cell] name]]} {
        dict set cells [get_full_name $inst] 1
      }
    }
  }
  unset_case_analysis $test_inputs
  set moved 0
  set removed 0
  dict for {name _} $cells {
    set inst [get_cells $name]
    set in_net [get_nets -of_objects [get_pins $name/A]]
    set out_net [get_nets -of_objects [get_pins $name/X]]
    set kept 0
    foreach load [get_pins -of_objects $out_net -filter "direction == input"] {
      disconnect_pin $out_net $load
      connect_pin $in_net $load
      set hold [get_property $load slack_min]
      if {$hold < 0} {
        disconnect_pin $in_net $load
        connect_pin $out_net $load
        incr kept
      } else {
        incr moved
        puts [format "ECO: %s moved ahead of hold cell %s, hold slack %.3f ns" [get_full_name $load] $name $hold]
      }
    }
    if {!$kept} {
      puts "ECO: hold cell $name removed with its net [get_full_name $out_net]"
      delete_instance $inst
      delete_net $out_net
      incr removed
    }
  }
  puts "ECO: $ends setup ends under the margin, [dict size $cells] hold cells on them, $moved loads moved ahead, $removed cells removed"
  return [list [dict size $cells] $moved $removed]
}

lassign [bypass_hold_cells 0.10] hold_cells moved removed
set handle [open $eco_figures a]
puts $handle [format "hold cells on setup paths under the margin: %d, loads moved ahead %d, cells removed %d" \
  $hold_cells $moved $removed]
close $handle
# The estimate is made again after the edits (the repair stops on an
# inconsistent state otherwise, EST-0104), and with it the extraction is
# read again. That names the removed cells and their output nets
# (STA-1648, STA-1650), which the stage would take for constraints that
# name missing objects, so those two messages are held back for this read
# alone; the same files were read without either message just before, and
# the removed cells are listed above.
if {$removed} {
  suppress_message STA 1648
  suppress_message STA 1650
}
eco_parasitics
if {$removed} {
  unsuppress_message STA 1648
  unsuppress_message STA 1650
}
slack_line eco_bypass $eco_figures

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Only new and resized cells move. Returns them and the farthest move in
# um.
proc legalize_changed {} {
  global routed_masters legalize_args dbu
  set changed {}
  set locked {}
  set before [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
      dict set before $name [$inst getLocation]
    }
  }
  detailed_placement {*}$legalize_args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set farthest 0.0
  foreach inst $changed {
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set farthest [expr {max($farthest, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
  }
  return [list $changed $farthest]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Slew and capacitance that design repair leaves
# Design repair plans its buffers on the estimate and keeps a driver at its
# largest size even where the extracted wire breaks its limit: two
# sg13g2_o21ai_1, which has no larger size, drove 410 um to map registers
# at 2.77 ns (commit b9b470c), and a map macro's A_DOUT drove 245 um at
# 64.11 fF against 64 fF (commit cdef9f6). At the top each net that stays
# within the repair margin of a slew or capacitance limit, and whose driver
# is a macro or a logic cell at its largest size, gets a buffer beside its
# driver that takes every load.
proc fixed_driver {master} {
  if {[$master isBlock]} {
    return 1
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
    return 0
  }
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family size]} {
    return 1
  }
  foreach other [[$master getLib] getMasters] {
    if {[regexp {^(.*_)([0-9]+)$} [$other getName] -> other_family other_size]
        && $other_family eq $family && $other_size > $size} {
      return 0
    }
  }
  return 1
}

proc buffer_electrical_misses {margin} {
  global out_dir dbu
  set report $out_dir/reports/eco_electrical_misses.rpt
  report_check_types -max_slew -max_capacitance -max_count 2000 > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set nets [dict create]
  set rows 0
  foreach line $lines {
    if {![regexp {^\s*(\S+)/([^/\s]+)(?:\s+\([^)]*\))?\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> inst_name port limit value slack]} {
      continue
    }
    incr rows
    if {$value < (1.0 - $margin / 100.0) * $limit} {
      continue
    }
    set inst [[block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      fail "electrical miss on $inst_name/$port: no such instance"
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {[fixed_driver [[[$net getFirstOutput] getInst] getMaster]]} {
      dict set nets [$net getName] $net
    }
  }
  if {!$rows} {
    fail "no slew or capacitance row read from $report"
  }
  set count 0
  dict for {name net} $nets {
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {"NULL" in $loads} {
      fail "net $name: a load not found in the timer"
    }
    incr count
    set net_option [expr {[llength $loads] > 1 ? [list -net $name] : {}}]
    insert_buffer {*}$net_option -load_pins $loads -buffer_cell sg13g2_buf_4 -location $location \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts "ECO: buffered [llength $loads] loads of $name behind [[$driver getMaster] getName] [$driver getName]"
  }
  puts "ECO: nets buffered for slew or capacitance: $count"
}

# At the top the routed extraction read hold 0.05 ns worse after the
# reroute than at the repair, and flat timing 0.01 ns worse again on an
# input path (release run of commit 6b9034b), so its hold margin is
# doubled
set eco_hold_margin [expr {$level eq "acq_branch" ? 0.05 : 0.10}]

set test_inputs [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
if {$level ne "acq_branch"} {
  buffer_electrical_misses 20
}
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin 0.10 -skip_buffer_removal -skip_last_gasp -max_passes 10 -repair_tns 100
unset_case_analysis $test_inputs
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
repair_design -slew_margin 20 -cap_margin 20

# The stacked top's first routed ECO put hold cells on the loads of long
# setup paths (an aclk request to the track loop and the peak check carried
# three, 2.7 ns) and read setup -0.885 ns once routed. Loads whose hold
# allows it go back ahead of those cells, and hold is padded again only
# where 0.1 ns of setup is left.
if {$level ne "acq_branch" && [info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "stacked"} {
  slack_line eco_hold $eco_figures
  lassign [bypass_hold_cells 0.10] hold_cells moved removed
  set handle [open $eco_figures a]
  puts $handle [format "after hold repair: hold cells on setup paths %d, loads moved ahead %d, cells removed %d" \
    $hold_cells $moved $removed]
  close $handle
  if {$removed} {
    suppress_message STA 1648
    suppress_message STA 1650
  }
  eco_parasitics
  if {$removed} {
    unsuppress_message STA 1648
    unsuppress_message STA 1650
  }
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.10 -max_buffer_percent 5
}
slack_line eco_repair $eco_figures
lassign [legalize_changed] changed farthest

# Repeaters planned over a macro land at its edge, up to the legalizer's
# reach away (the top's first ECO left slew and capacitance misses on such
# repeaters), so where a cell moved farther than a row of gates, design
# and hold repair run again on the legal places. A scratch ECO without
# this round read hold -0.101 ns once routed.
set handle [open $eco_figures a]
puts $handle [format "legalized %d cells, farthest move %.1f um" [llength $changed] $farthest]
close $handle
if {$farthest > 20.0} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
  lassign [legalize_changed] changed farthest
  slack_line eco_legal $eco_figures
}
check_placement -verbose -report_file_name $out_dir/reports/eco_check_placement.rpt

# Wires of new nets, of nets whose pins changed and of nets on a moved or
# resized cell are routed again, with the router's antenna rounds
proc reroute_changed {changed label} {
  global routed_pins out_dir diode_cell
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
  global_route -end_incremental -congestion_report_file $out_dir/reports/${label}_congestion.rpt

  set drc $out_dir/reports/${label}_drc.rpt
  detailed_route -output_drc $drc -save_guide_updates -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} {
      break
    }
    repair_antennas $diode_cell -ratio_margin 30
    detailed_route -output_drc $drc -save_guide_updates -verbose 1
  }
  set violations 0
  if {[file exists $drc]} {
    set handle [open $drc]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "FIGURES $label drc $violations"
  check_antennas -report_file $out_dir/reports/${label}_antenna.rpt
  if {$violations} {
    write_db $out_dir/eco_failed.odb
    fail "the ECO's reroute left $violations DRC violations, see $drc"
  }
  write_db $out_dir/eco.odb
}
reroute_changed $changed eco

read_routed_parasitics $out_dir/eco.odb eco
slack_line eco $eco_figures

# --------------------------------------------------------------------------
# Electrical misses after the reroute (top)
# --------------------------------------------------------------------------

# A repeater that design repair places on the estimate can land where the
# routed wire is longer: a map macro's A_REN read 0.619 ns against 0.595 ns
# at sign-off behind an sg13g2_buf_8 on 920 um (commit 41543d3). Each
# driver of a net over its slew or capacitance limit on the extraction, or
# within 5% of it, takes the next size of its family, or gets a buffer
# beside it where it has none, and the changed nets are routed again.
proc upsize_electrical_misses {margin} {
  global out_dir dbu
  set report $out_dir/reports/eco_electrical_round.rpt
  report_check_types -max_slew -max_capacitance -max_count 2000 > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set drivers [dict create]
  set rows 0
  foreach line $lines {
    if {![regexp {^\s*(\S+)/([^/\s]+)(?:\s+\([^)]*\))?\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> inst_name port limit value slack]} {
      continue
    }
    incr rows
    if {$value < (1.0 - $margin / 100.0) * $limit} {
      continue
    }
    set inst [[block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      fail "electrical miss on $inst_name/$port: no such instance"
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    dict set drivers [[[$net getFirstOutput] getInst] getName] $net
  }
  if {!$rows} {
    fail "no slew or capacitance row read from $report"
  }
  set count 0
  dict for {name net} $drivers {
    set driver [[block] findInst $name]
    set master [$driver getMaster]
    set larger $master
    if {![$master isBlock] && [regexp {^(.*_)([0-9]+)$} [$master getName] -> family size]} {
      set larger_size 0
      foreach other [[$master getLib] getMasters] {
        if {[regexp {^(.*_)([0-9]+)$} [$other getName] -> other_family other_size]
            && $other_family eq $family && $other_size > $size
            && ($larger_size == 0 || $other_size < $larger_size)} {
          set larger $other
          set larger_size $other_size
        }
      }
    }
    incr count
    if {$larger ne $master} {
      $driver swapMaster $larger
      puts "ECO: [$driver getName] from [$master getName] to [$larger getName] for [$net getName]"
      continue
    }
    set box [$driver getBBox]
    set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {"NULL" in $loads} {
      fail "net [$net getName]: a load not found in the timer"
    }
    set net_option [expr {[llength $loads] > 1 ? [list -net [$net getName]] : {}}]
    insert_buffer {*}$net_option -load_pins $loads -buffer_cell sg13g2_buf_4 -location $location \
      -buffer_name eco_late_$count -net_name eco_late_net_$count
    puts "ECO: buffered [llength $loads] loads of [$net getName] behind [$master getName] [$driver getName]"
  }
  puts "ECO: drivers changed after the reroute: $count"
  return $count
}

# --------------------------------------------------------------------------
# Setup after the reroute (top)
# --------------------------------------------------------------------------

# Setup repair runs on the estimate, ahead of legalization and the
# reroute. On the stacked top (commit 3cf2e00) the ECO's repair read
# -0.192 ns, legalization moved cells up to 175 um, and the routed top
# read -0.109 ns on an aclk request through the register read mux, whose
# sg13g2_buf_1 repeaters drove 104 to 115 fF. Sign-off read +0.043 ns on
# that path, flat timing on the flow's extraction -0.109 ns. Where routed
# setup is under the margin, long nets of fixed-size drivers on the failing
# paths are buffered, or else the paths' drivers are sized up in place, and
# the changed nets are routed again with the electrical round.
set late_setup_margin 0.05

# Sizing cannot help a driver that has no larger size. On the release 2.1
# development build (commit 603f808) the late round left routed setup at
# -0.015 ns on the flow's extraction: an sg13g2_nand3_1, the family's only
# size, drove the configuration clock gate's enable 457 um away (125 fF,
# 1.75 ns slew). On each path under the margin, every net longer than
# min_length um whose driver is a logic cell at its largest size gets a
# buffer beside its driver that takes every load. Returns the count.
proc buffer_fixed_drivers {margin min_length round} {
  global dbu
  set test_inputs [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_inputs
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {[$master isBlock] || ![fixed_driver $master]} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$length >= $min_length} {
        dict set nets [$net getName] [list $net $length]
      }
    }
  }
  unset_case_analysis $test_inputs
  set count 0
  dict for {name entry} $nets {
    lassign $entry net length
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {"NULL" in $loads} {
      fail "net $name: a load not found in the timer"
    }
    incr count
    set net_option [expr {[llength $loads] > 1 ? [list -net $name] : {}}]
    insert_buffer {*}$net_option -load_pins $loads -buffer_cell sg13g2_buf_4 -location $location \
      -buffer_name eco_fixed_${round}_$count -net_name eco_fixed_net_${round}_$count
    puts [format "ECO: buffered %d loads of %s (%.0f um) behind %s %s" [llength $loads] $name $length \
      [[$driver getMaster] getName] [$driver getName]]
  }
  puts "ECO: fixed-size drivers buffered on late paths: $count"
  return $count
}

# Sizing speeds up the short paths through a sized cell too. On the
# release 2.2 development build (commit 3cbbcfc) the late round sized an
# sg13g2_inv_1 up for its 218 fF load, and a map read register's short path
# through it then missed hold: -0.049 ns on the flow's extraction, -0.008
# ns at sign-off (fast corner). Each round therefore repairs hold after
# its changes, at a margin that leaves alone the endpoints that the round
# did not touch (the ECO's routed hold before the late round read +0.040
# ns there).
set late_hold_margin 0.03

# A round that still leaves routed setup or hold under zero is followed by
# one more, with the same steps on the new extraction.
set test_inputs [get_ports {scan_en test_mode}]
for {set late_round 1} {$late_round <= 2} {incr late_round} {
  set_case_analysis 0 $test_inputs
  set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis $test_inputs
  set routed_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco_electrical.rpt
  set late_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
  if {$late_round == 1} {
    set late_setup [expr {$routed_setup < $late_setup_margin}]
  } else {
    set late_setup [expr {$routed_setup < 0}]
  }
  set late_hold [expr {$routed_hold < 0}]
  if {$level eq "acq_branch" || !($late_electrical || $late_setup || $late_hold)} {
    break
  }
  set label [expr {$late_round == 1 ? "eco_late" : "eco_late$late_round"}]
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
  if {$late_electrical} {
    upsize_electrical_misses 5
  }
  # A buffered net keeps its long extracted wire in the timer until it is
  # routed again, so a round that buffers sizes nothing, and the next round
  # sizes on the new extraction
  if {$late_setup} {
    set buffered [buffer_fixed_drivers $late_setup_margin 100.0 $late_round]
    set handle [open $eco_figures a]
    puts $handle [format "round %d: fixed-size drivers buffered on paths under the margin: %d" $late_round $buffered]
    close $handle
    if {!$buffered} {
      set_case_analysis 0 $test_inputs
      repair_timing -setup -setup_margin $late_setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_size_down -skip_last_gasp -max_passes 10
      unset_case_analysis $test_inputs
      slack_line [expr {$late_round == 1 ? "eco_sized" : "eco_sized$late_round"}] $eco_figures
    }
  }
  repair_timing -hold -hold_margin $late_hold_margin -max_buffer_percent 5
  slack_line [expr {$late_round == 1 ? "eco_late_hold" : "eco_late_hold$late_round"}] $eco_figures
  lassign [legalize_changed] changed farthest
  set handle [open $eco_figures a]
  puts $handle [format "after the reroute: %d cells changed, farthest move %.1f um" [llength $changed] $farthest]
  close $handle
  reroute_changed $changed $label
  read_routed_parasitics $out_dir/eco.odb eco
  slack_line $label $eco_figures
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco_electrical.rpt
}

# ==========================================================================
# views.tcl  Routed timing, clock arrivals and hand-off views
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# CORNER slow, typ or fast: that corner alone in this session, because
# with several loaded every view takes the slow clock-to-output.
# CORNER lef: abstract, netlist and pin order.
set corner   $::env(CORNER)
set view_dir $out_dir/views
file mkdir $view_dir

if {$corner eq "lef"} {
  read_physical_views
  read_db $out_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  write_verilog -remove_cells $filler_cells $view_dir/$level.v

  # Pin order by edge: west and east from south to north, north and south
  # from west to east, positions in um at the pin centre
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[block] getDieArea]
  set pins {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
      if {[$box xMin] == [$die xMin]} {
        lappend pins [list W $y [$bterm getName] [$layer getName] $x $y]
      } elseif {[$box xMax] == [$die xMax]} {
        lappend pins [list E $y [$bterm getName] [$layer getName] $x $y]
      } elseif {[$box yMax] == [$die yMax]} {
        lappend pins [list N $x [$bterm getName] [$layer getName] $x $y]
      } else {
        lappend pins [list S $x [$bterm getName] [$layer getName] $x $y]
      }
    }
  }
  set handle [open $view_dir/${level}_pin_order.txt w]
  puts $handle [format "# %-6s %-24s %-10s %10s %10s" edge pin layer x_um y_um]
  foreach edge {W N E S} {
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin side position name layer x y
      puts $handle [format "  %-6s %-24s %-10s %10.3f %10.3f" $side $name $layer $x $y]
    }
  }
  close $handle
  exit
}

# --------------------------------------------------------------------------
# Parasitics of the corner
# --------------------------------------------------------------------------

# One nominal extraction, with the capacitance unit scaled by the spread of
# the kit's other rule sets, as the sign-off extraction does
array set rc_scale {slow 1.12 typ 1.0 fast 0.88}
set handle [open $out_dir/final_nominal.spef]
set text [read $handle]
close $handle
set spef $view_dir/${level}_$corner.spef
set handle [open $spef w]
puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $rc_scale($corner) PF"] $text]
close $handle
unset text

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

# Both test inputs stay free and the clock port has no driver, as a view
# needs, so both modes time through it
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_physical_views
read_db $out_dir/final.odb
read_timing_views $corner
read_spef $spef
read_constraints
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

set report $out_dir/reports/final_timing_$corner.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set figures [open $out_dir/reports/final_figures_$corner.txt w]
puts $figures [format "%-28s %s" corner $corner]
puts $figures [format "%-28s %.3f" setup_slack_ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "%-28s %.3f" setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $figures [format "%-28s %.3f" hold_slack_ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $figures [format "%-28s %.3f" hold_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# --------------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------------

# Registers on functional port paths against the mean of all registers of
# their clock, and the two clocks' means against each other. The test
# inputs and the resets are held or asynchronous in func and are left out.
proc is_register {inst} {
  return [string match sg13g2_*dfrbp* [[$inst getMaster] getName]]
}

# Registers reached from a port through logic alone, forward or backward
proc port_registers {} {
  set found {}
  set seen {}
  set nets {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[string match scan_* [$bterm getName]] || [$bterm getName] in {test_mode rst_n aresetn clk aclk}} {
      continue
    }
    lappend nets [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
  }
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net way
    if {[dict exists $seen "[$net getName] $way"]} {
      continue
    }
    dict set seen "[$net getName] $way" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set towards [expr {$way eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$towards} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
          continue
        }
        if {($way eq "forward" && [$other isOutputSignal]) || ($way eq "backward" && [$other isInputSignal])} {
          lappend nets [list $next $way]
        }
      }
    }
  }
  return $found
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set port_cells [port_registers]
dict for {clock pins} $latencies {
  set all {}
  set ports {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend all $time
    if {[dict exists $port_cells [string map {\\ {}} [get_full_name [$pin instance]]]]} {
      lappend ports $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts $figures [format "%-28s %.3f" ${clock}_mean_latency_ns $mean]
  puts $figures [format "%-28s %.3f" ${clock}_register_spread_ns \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  if {[llength $ports]} {
    set off 0.0
    foreach time $ports {
      set off [expr {max($off, abs($time - $mean))}]
    }
    puts $figures [format "%-28s %d" ${clock}_port_registers [llength $ports]]
    puts $figures [format "%-28s %.3f" ${clock}_port_register_offset_ns $off]
  }
  set means($clock) $mean
}
if {[info exists means(aclk)] && [info exists means(clk)]} {
  puts $figures [format "%-28s %.3f" clk_aclk_mean_offset_ns [expr {$means(aclk) - $means(clk)}]]
}

# Macro clock pins against the registers
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    dict for {clock corners} $times {
      puts $figures [format "%-28s %s %s %.3f" macro_clock $name $clock \
        [sta::time_sta_ui [lindex [dict values $corners] 0]]]
    }
  }
}
close $figures

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

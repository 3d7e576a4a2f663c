# ==========================================================================
# views.tcl  Routed timing, clock arrivals and hand-off views
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# VIEW layout: abstract and netlists.
# VIEW timing: report, Liberty and SPEF of CORNER (slow, typ or fast), that
# corner alone in this session, because with several loaded every view
# takes the slow clock-to-output.
# VIEW constraints: SDC of MODE (func or shift), and the pin order in func.
set view     $::env(VIEW)
set view_dir $out_dir/views
file mkdir $view_dir

# ==========================================================================
# Abstract and netlists
# ==========================================================================

if {$view eq "layout"} {
  read_physical_views
  read_db $out_dir/final.odb
  source $flow_dir/abstract_lef.tcl
  if {$level eq "acq_branch"} {
    write_branch_abstract $view_dir/$level.lef $out_dir/final.def
  } else {
    write_top_abstract $view_dir/$level.lef
  }

  # The SPEF names the antenna diodes, so it belongs to the netlist that
  # keeps every cell
  set physical_masters {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
        || [string match -nocase *decap* [$master getName]]} {
      dict set physical_masters [$master getName] 1
    }
  }
  write_verilog $view_dir/$level.v
  write_verilog -remove_cells [dict keys $physical_masters] $view_dir/${level}_logic.v
  puts "Logic netlist without [lsort [dict keys $physical_masters]]"
  exit
}

# ==========================================================================
# Constraints of one mode
# ==========================================================================

if {$view eq "constraints"} {
  set mode $::env(MODE)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_physical_views
  read_db $out_dir/final.odb
  read_timing_views slow
  read_spef $view_dir/${level}_slow.spef
  read_constraints
  set_propagated_clock [all_clocks]

  # The port delays count from the register nearest the mean clock
  # arrival, which write_sdc names by -reference_pin. The pin was chosen
  # at the slow corner.
  set sdc $view_dir/${level}_$mode.sdc
  write_sdc -no_timestamp $sdc.body
  set handle [open $sdc.body]
  set body [read $handle]
  close $handle
  file delete $sdc.body
  set handle [open $sdc w]
  puts $handle "# $level, mode $mode, as the sign-off reads [file tail $::env(SDC_FILE)] with SIGNOFF_MODE=$mode"
  puts $handle "# Port delays count from the -reference_pin register, chosen at the slow corner"
  puts -nonewline $handle $body
  close $handle

  if {$mode ne "func"} {
    exit
  }

  # ------------------------------------------------------------------------
  # Port budgets read back from the written SDC
  # ------------------------------------------------------------------------

  set budgets {}
  proc record_delay {direction args} {
    set value [lindex $args 0]
    set clock ""
    set sides {max min}
    for {set i 1} {$i < [llength $args] - 1} {incr i} {
      switch -- [lindex $args $i] {
        -clock { set clock [lindex $args [incr i]] }
        -reference_pin { incr i }
        -max { set sides max }
        -min { set sides min }
      }
    }
    foreach port [lindex $args end] {
      dict set ::budgets $port clock $clock
      dict set ::budgets $port direction $direction
      foreach side $sides {
        set key ${direction}_$side
        set delay $value
        if {[dict exists $::budgets $port $key]} {
          set old [dict get $::budgets $port $key]
          set delay [expr {$side eq "max" ? max($old, $value) : min($old, $value)}]
        }
        dict set ::budgets $port $key $delay
      }
    }
  }
  proc record_clock {args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    foreach port [lindex $args end] {
      dict set ::budgets $port clock $name
      dict set ::budgets $port direction clock
    }
  }
  set reader [interp create]
  $reader eval {
    proc get_ports {args} { return [lindex $args end] }
    proc get_clocks {args} { return [lindex $args end] }
    proc get_pins {args} { return [lindex $args end] }
    proc unknown {args} {}
  }
  $reader alias set_input_delay record_delay input
  $reader alias set_output_delay record_delay output
  $reader alias create_clock record_clock
  $reader eval $body
  interp delete $reader

  # ------------------------------------------------------------------------
  # Pin order
  # ------------------------------------------------------------------------

  # West and east from south to north, north and south from west to east,
  # positions in um at the pin centre
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[block] getDieArea]
  set pins {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    if {![dict exists $budgets $name]} {
      fail "port $name has no clock or delay in $sdc"
    }
    set budget [dict get $budgets $name]
    if {[dict get $budget direction] eq "clock"} {
      set timing [list [dict get $budget clock] clock - -]
    } else {
      set direction [dict get $budget direction]
      foreach side {max min} {
        if {![dict exists $budget ${direction}_$side]} {
          fail "port $name has no $direction delay -$side in $sdc"
        }
      }
      set timing [list [dict get $budget clock] $direction \
        [format %.3f [dict get $budget ${direction}_max]] [format %.3f [dict get $budget ${direction}_min]]]
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        lappend pins [list W $y $name $layer $x $y {*}$timing]
      } elseif {[$box xMax] == [$die xMax]} {
        lappend pins [list E $y $name $layer $x $y {*}$timing]
      } elseif {[$box yMax] == [$die yMax]} {
        lappend pins [list N $x $name $layer $x $y {*}$timing]
      } else {
        lappend pins [list S $x $name $layer $x $y {*}$timing]
      }
    }
  }
  set handle [open $view_dir/${level}_pin_order.txt w]
  puts $handle "# $level pin order, delays of mode func in ns from [file tail $sdc]"
  puts $handle [format "# %-4s %-24s %-10s %10s %10s  %-6s %-6s %8s %8s" \
    edge pin layer x_um y_um clock delay max_ns min_ns]
  foreach edge {W N E S} {
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin side position name layer x y clock direction max min
      puts $handle [format "  %-4s %-24s %-10s %10.3f %10.3f  %-6s %-6s %8s %8s" \
        $side $name $layer $x $y $clock $direction $max $min]
    }
  }
  close $handle
  exit
}

# ==========================================================================
# Timing views of one corner
# ==========================================================================

set corner $::env(CORNER)
read_physical_views
read_db $out_dir/final.odb

# --------------------------------------------------------------------------
# Parasitics of the corner
# --------------------------------------------------------------------------

# One nominal extraction, with the capacitance unit scaled by the spread of
# the kit's other rule sets, as the sign-off extraction does
array set rc_scale {slow 1.12 typ 1.0 fast 0.88}
set handle [open $out_dir/final_nominal.spef]
set text [read $handle]
close $handle
if {[string first "\n*C_UNIT 1 PF\n" $text] < 0} {
  fail "final_nominal.spef does not state *C_UNIT 1 PF"
}
set text [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $rc_scale($corner) PF\n"] $text]

# Map indices of every name, and the nets that have a D_NET
set mapped {}
set extracted {}
foreach line [split $text \n] {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set mapped [string map {\\ {}} $name] $index
  } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
    dict set extracted $index 1
  }
}

# The extractor writes no D_NET for a net without wire (an unloaded Q_N or
# an unused input port), and a reader takes it for a net that was missed.
# Each such net gets an empty D_NET, so that every net is annotated.
set io_code {INPUT I OUTPUT O INOUT B}
set empty_nets 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set nodes {}
  foreach bterm [$net getBTerms] {
    lappend nodes [list [string map {\\ {}} [$bterm getName]] *P [dict get $io_code [$bterm getIoType]]]
  }
  foreach iterm [$net getITerms] {
    set inst [string map {\\ {}} [[$iterm getInst] getName]]
    if {![dict exists $mapped $inst]} {
      fail "instance $inst of net [$net getName] is not in the name map of final_nominal.spef"
    }
    set mterm [$iterm getMTerm]
    lappend nodes [list *[dict get $mapped $inst]:[$mterm getName] *I [dict get $io_code [$mterm getIoType]]]
  }
  if {![llength $nodes]} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  if {![dict exists $mapped $name]} {
    fail "net $name is not in the name map of final_nominal.spef"
  }
  set index [dict get $mapped $name]
  if {[dict exists $extracted $index]} {
    continue
  }
  append text "\n*D_NET *$index 0\n*CONN\n"
  foreach node $nodes {
    lassign $node node_name kind direction
    append text "$kind $node_name $direction\n"
  }
  append text "*CAP\n"
  set count 0
  foreach node $nodes {
    append text "[incr count] [lindex $node 0] 0\n"
  }
  append text "*END\n"
  incr empty_nets
}
puts "Nets without wire given an empty D_NET: $empty_nets"

set spef $view_dir/${level}_$corner.spef
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
unset text

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

# Both test inputs stay free and the clock port has no driver, as a view
# needs, so both modes time through it
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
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

# write_timing_model takes no comment, so the mode goes into the library's
# empty comment attribute afterwards
set library $view_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $library
set handle [open $library]
set model [read $handle]
close $handle
set statement "Mode: func and shift together. Written with scan_en and test_mode free (TIMING_VIEW=1) at corner $corner."
if {![regsub {\n(\s*)comment(\s*):\s*"";} $model "\n\\1comment\\2: \"$statement\";" model]} {
  fail "no empty library comment in $library"
}
set handle [open $library w]
puts -nonewline $handle $model
close $handle

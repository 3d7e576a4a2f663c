# ==========================================================================
# common.tcl  Views, constraints and checks shared by the stages
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir/reports
set_thread_count $::env(THREADS)

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return {}
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

proc read_physical_views {} {
  global tech_lef cell_lef sram_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach lef [env_list BLOCK_LEFS] {
    read_lef $lef
  }
}

# One corner per session. Blocks' timing views come in BLOCK_LIBS_<corner>.
proc read_timing_views {corner} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach lib [env_list BLOCK_LIBS_$corner] {
    read_liberty $lib
  }
}

proc load_checkpoint {odb corner} {
  read_physical_views
  read_db $odb
  read_timing_views $corner
}

# Repair sees the slow corner with maximum wiring RC and the fast corner
# with minimum RC together, as sign-off times them one at a time
proc load_repair_corners {odb} {
  define_corners slow fast
  read_physical_views
  read_db $odb
  foreach corner {slow fast} {
    foreach lib [concat [corner_libs $corner] [env_list BLOCK_LIBS_$corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

proc read_constraints {} {
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  read_sdc $::env(SDC_FILE)
  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late  1.05 -cell_delay -net_delay
}

proc set_routing_rules {} {
  global level
  if {$level eq "acq_branch"} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  } else {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  }

  # Metal2 carries most pin access, so it is derated hardest
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  if {$level ne "acq_branch"} {
    set_global_routing_layer_adjustment TopMetal1 0.15
  }
}

# Kit RC with the capacitance of each corner scaled by the sign-off
# extraction's spread around the kit's nominal rules
array set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc load_wire_models {{corners {}}} {
  set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
      continue
    }
    foreach corner $corners {
      set scaled $line
      if {[regexp -- {-capacitance\s+(\S+)} $line -> cap]} {
        set cap [expr {$cap * $::wire_cap_scale($corner)}]
        regsub -- {-capacitance\s+\S+} $line "-capacitance $cap" scaled
      }
      if {[llength $corners] > 1} {
        append scaled " -corner $corner"
      }
      eval $scaled
    }
  }
  # The platform's clock wire (2.49 ohm/um, 0.145 fF/um) read the top's
  # clk tree 0.81 ns slower at the slow corner than the extraction of its
  # routed layout (commit fdbffbe: mean register arrival 3.88 against
  # 3.07 ns), while the aclk delay chain, all cells, read 0.17 ns slower.
  # Balanced on that estimate, aclk arrived 0.91 ns after clk once routed.
  # Most of the error lies on the long trunk nets, which the router put on
  # the upper layers. The top's clock wires take the model that makes the
  # placement estimate of that routed layout agree with its extraction:
  # 0.60 ohm/um and 0.13 fF/um at nominal give 3.067 ns for clk (extracted
  # 3.074) and 3.944 ns for aclk (3.984). The branch, a single clock whose
  # flow figure is within 40 ps of sign-off's, keeps the platform's.
  if {$::level ne "acq_branch"} {
    foreach corner $corners {
      set command [list set_wire_rc -clock -resistance 0.60e-03 \
        -capacitance [expr {0.13e-03 * $::wire_cap_scale($corner)}]]
      if {[llength $corners] > 1} {
        lappend command -corner $corner
      }
      {*}$command
    }
  }
}

# Margins over sign-off, from the top's first routed run: repair at global
# route read setup 0.16 ns better than sign-off's extraction did
set setup_margin 0.20
set hold_margin  0.10

# At the top some cells land between macros, far from a free row
set legalize_args [expr {$level eq "stilt_acq" ? {-max_displacement {1500 300}} : {}}]

# Stacked top: cells in the row channels that share nets go into one
# channel before each legalization (flow/stilt_acq/row_channels.tcl)
proc gather_row_channels_if_stacked {} {
  if {$::level eq "stilt_acq" && [info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "stacked"} {
    source $::flow_dir/stilt_acq/row_channels.tcl
    puts "Row channel cells moved: [gather_row_channels]"
  }
}

# Func setup with the test inputs held low, hold with them free
proc slack_line {label {file {}}} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_inputs
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  unset_case_analysis $test_inputs
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set line [format "FIGURES %-10s setup %.3f ns  tns %.3f ns  hold %.3f ns" $label $setup $tns $hold]
  puts $line
  if {$file ne ""} {
    set handle [open $file a]
    puts $handle $line
    close $handle
  }
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

proc block {} {
  return [ord::get_db_block]
}

proc macro_insts {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Routing obstructions on the tracks of LAYER (upright) that the detailed
# router cannot use beside each supply strap inside BOX (database units):
# a track is lost where its wire would come within the layer's spacing of
# the strap. Each obstruction spans those track centres and 0.1 um more,
# so it stays further than a spacing from every free track's wire. Returns
# the number of obstructions made.
proc strap_track_obstructions {layer_name box} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitchX]
  set offset [$layer getOffsetX]
  set half [expr {[$layer getWidth] / 2}]
  set space [$layer getSpacing]
  set edge [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 10}]
  lassign $box bx0 by0 bx1 by1
  set count 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
          continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [expr {max([$shape yMin], $by0)}]
        set y1 [expr {min([$shape yMax], $by1)}]
        if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $y0 || $x1 - $x0 >= [$shape yMax] - [$shape yMin]} {
          continue
        }
        # Track centres strictly inside (lo, hi) are lost
        set lo [expr {$x0 - $space - $half}]
        set hi [expr {$x1 + $space + $half}]
        set first [expr {int(floor(double($lo - $offset) / $pitch)) + 1}]
        set last [expr {int(ceil(double($hi - $offset) / $pitch)) - 1}]
        if {$last < $first} {
          continue
        }
        odb::dbObstruction_create [block] $layer \
          [expr {$offset + $first * $pitch - $edge}] $y0 [expr {$offset + $last * $pitch + $edge}] $y1
        incr count
      }
    }
  }
  return $count
}

# Inside the core, on the manufacturing grid, and no overlap
proc check_macros {} {
  set core [[block] getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [macro_insts]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "Macros legal: [llength $macros]"
}

# Every supply pin of every instance is on a supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          if {$open < 20} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
          }
          incr open
        }
      }
    }
  }
  if {$open} {
    fail "$open supply pins are not connected"
  }
}

proc check_grid {args} {
  check_supply_pins
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args -error_file $::out_dir/reports/grid_$net.rpt} message]} {
      fail "supply $net: $message"
    }
  }
  puts "Supply grid connected"
}

proc check_constrained {} {
  set report $::out_dir/reports/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    fail "check_setup found unconstrained or unclocked logic, see $report"
  }
  puts "All endpoints constrained"
}

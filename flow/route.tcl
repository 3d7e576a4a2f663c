# ==========================================================================
# route.tcl  Global route, antenna repair and detailed route
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# ROUTE_STEP global: cts.odb to groute.odb. ROUTE_STEP detail: groute.odb
# to route.odb.
set step $::env(ROUTE_STEP)

# --------------------------------------------------------------------------
# Views, both corners
# --------------------------------------------------------------------------

load_repair_corners $out_dir/[expr {$step eq "global" ? "cts.odb" : "groute.odb"}]

set ::env(TEST_INPUTS_FREE) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
load_wire_models {slow fast}
set_routing_rules
set_dont_use $dont_use_cells

# With the common adjustments the top's first global route overflowed
# Metal3 to TopMetal1 by about 10% in the gcells at the map macros' west
# edge, where the read channels open, so the top derates them less. In the
# stacked outline the band's upright tracks bind: with the clock trees'
# double spacing and Metal2 at 0.5 global route did not converge (best
# 1,849), and with neither it reached no overflow.
if {$level ne "acq_branch"} {
  set_global_routing_layer_adjustment Metal3    0.35
  set_global_routing_layer_adjustment Metal4    0.05
  set_global_routing_layer_adjustment Metal5    0.05
  set_global_routing_layer_adjustment TopMetal1 0.05
  if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "stacked"} {
    set_global_routing_layer_adjustment Metal2    0.3
    set_global_routing_layer_adjustment Metal4    0.0
    set_global_routing_layer_adjustment TopMetal1 0.0

    # The stacked top's clock nets route on Metal4 to TopMetal1. On every
    # layer from Metal2 up, the router of commit 09e656a put 182 of the
    # clock's 244 mm on Metal2 and Metal3 (2.5 and 1.5 ohm/um), so that the
    # routed tree arrived 0.27 ns (fast) and 0.49 ns (slow) later than the
    # tree stage's estimate on the fitted clock wire (0.60 ohm/um, 0.13
    # fF/um at nominal, near Metal4 and Metal5), and unevenly: 0.17 to
    # 0.68 ns at fast, which explained 238 of its 239 routed hold misses
    # between registers (runs/stilt_acq_stacked.rst, routed against
    # estimated clock arrival).
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
  }

  # Overflow of each congestion iteration in the log
  set_debug_level GRT congestionIterations 1
}

set diode_cell sg13g2_antennanp

if {$step eq "global"} {

  # ------------------------------------------------------------------------
  # Diodes at the edges of hardened blocks and SRAMs
  # ------------------------------------------------------------------------

  # The kit's antenna rule counts a diode or a driver only from the metal
  # that joins it to the gate. OpenROAD's check sees no gate behind a
  # branch input (the branch's abstract has no antenna values), no wire
  # inside a branch or an SRAM, and no driver outside a branch. Measured
  # on the GDS with the macros' metal and gates, a net into a branch input
  # can therefore break the rule while check_antennas passes, and a new
  # route moves such faults to other nets. Every such net gets diodes at
  # both ends instead: at the top beside each branch input and beside each
  # gate that a branch drives, at both levels beside each gate that an
  # input port drives and beside each SRAM input, whose own wire inside
  # the macro takes up to 41% of the limit, more than the margin of
  # antenna repair. Clock nets count as well as signal nets.
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set diode_count 0
  proc add_diode {net x y {prefix edge_diode}} {
    global diode_master diode_count
    set diode [odb::dbInst_create [block] $diode_master ${prefix}_[incr diode_count]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
  proc diode_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}}]
  }

  # Top: the stacked strips have their pins on the east and west edges.
  # Placed above the strip instead, as for the two-row outline's north and
  # south pins, the diodes of release 2.1's strips gathered at the mouths
  # of the row channels, up to 240 um from their pins, and their wires ran
  # along the band's edge into those mouths, where the global route
  # overflowed (runs/release_2.1.rst).
  foreach branch [macro_insts] {
    if {[[$branch getMaster] getName] ne "acq_branch"} {
      continue
    }
    set box [$branch getBBox]
    foreach iterm [$branch getITerms] {
      set net [$iterm getNet]
      if {![diode_net $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        # Beside the pin, just outside the branch edge that holds it
        set pin [$iterm getBBox]
        if {[$pin xMax] >= [$box xMax]} {
          set x [expr {[$box xMax] + 1000}]
          set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } elseif {[$pin xMin] <= [$box xMin]} {
          set x [expr {[$box xMin] - 3000}]
          set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } else {
          set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set y [expr {[$pin yMin] == [$box yMin] ? [$box yMin] - 8000 : [$box yMax] + 4000}]
        }
        add_diode $net $x $y
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            set load_box [[$load getInst] getBBox]
            add_diode $net [$load_box xMax] [$load_box yMin]
          }
        }
      }
    }
  }
  set edge_diodes $diode_count
  puts "Branch edge diodes: $edge_diodes"

  # Each level is a hardened block to its parent (the branch to the top,
  # the top to the SoC), whose abstract has no antenna values: beside each
  # gate that an input port drives. The parent's diode beside the pin joins
  # the net on the parent's metal, which the router may reach above the
  # layers of the level's own wire to the gate.
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || ![diode_net $net]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        set load_box [[$load getInst] getBBox]
        add_diode $net [$load_box xMax] [$load_box yMin] input_diode
      }
    }
  }
  set input_diodes [expr {$diode_count - $edge_diodes}]
  puts "Input port diodes: $input_diodes"

  # SRAMs: beside each input pin, just outside the macro's halo, so that
  # the router joins the diode to the pin on the low layers
  set sram_halo 12.0
  foreach macro [macro_insts] {
    if {[[$macro getMaster] getName] eq "acq_branch"} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![diode_net $net] || ![$iterm isInputSignal]} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set halo [expr {round($sram_halo * 1000)}]
      if {[$pin yMax] >= [$box yMax]} {
        set y [expr {[$box yMax] + $halo}]
      } elseif {[$pin yMin] <= [$box yMin]} {
        set y [expr {[$box yMin] - $halo - 4000}]
      } else {
        fail "[$macro getName]/[[$iterm getMTerm] getName]: pin on neither the north nor the south edge"
      }
      set core [[block] getCoreArea]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4000)}]
      add_diode $net $x $y sram_diode
    }
  }
  puts "SRAM input diodes: [expr {$diode_count - $edge_diodes - $input_diodes}]"

  if {$diode_count} {
    global_connect
    detailed_placement {*}$legalize_args
    check_placement -verbose -report_file_name $out_dir/reports/groute_check_placement.rpt
  }

  # ------------------------------------------------------------------------
  # Clock parasitics at the top
  # ------------------------------------------------------------------------

  # The global router's layer estimate read the routed top's clk tree
  # 0.73 ns slower than its extraction at the slow corner (mean register
  # arrival 3.80 against 3.07 ns, commit fdbffbe) and the aclk delay chain
  # 0.25 ns slower, so repair at global route took aclk for 0.48 ns earlier
  # against clk than it was, and its hold buffers on aclk paths cost the
  # worst setup path 0.78 ns. At the top the clock nets therefore keep the
  # placement estimate on the fitted clock wire (common.tcl). A SPEF read
  # replaces every net's parasitics at its corner, so each estimate of the
  # global route is written out, its clock nets are replaced from the
  # placement estimate (flow/spef_replace.py), and the result read back.
  # Nets that repair changes afterwards are estimated on the global route.
  proc estimate_global_route {} {
    global level out_dir flow_dir
    if {$level eq "acq_branch"} {
      estimate_parasitics -global_routing
      return
    }
    estimate_parasitics -global_routing -spef_file $out_dir/groute_estimate.spef
    foreach corner {slow fast} {
      exec python3 $flow_dir/spef_replace.py $out_dir/groute_estimate_$corner.spef \
        $out_dir/groute_clock_$corner.spef $out_dir/groute_clock_nets.txt \
        $out_dir/groute_merged_$corner.spef >@ stdout 2>@ stderr
      read_spef -corner $corner $out_dir/groute_merged_$corner.spef
    }
  }
  if {$level ne "acq_branch"} {
    estimate_parasitics -placement -spef_file $out_dir/groute_clock.spef
    set handle [open $out_dir/groute_clock_nets.txt w]
    foreach net [[block] getNets] {
      if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts $handle [$net getName]
      }
    }
    close $handle
  }

  # ------------------------------------------------------------------------
  # Global route
  # ------------------------------------------------------------------------

  # Stacked top: the clock's leaf nets route at single spacing, and its
  # trunk nets, which drive only buffers and gates of the tree, keep the
  # tree's double spacing. With the rule on every net the router dropped it
  # on congested nets only after a hundred iterations and never converged
  # in the band; without it on any, the trunk's coupling was left to chance.
  if {$level ne "acq_branch" && [info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "stacked"} {
    set leaf_nets 0
    set trunk_nets 0
    foreach net [[block] getNets] {
      if {[$net getNonDefaultRule] eq "NULL"} {
        continue
      }
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
            && ![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} [[[$iterm getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {$leaf} {
        $net setNonDefaultRule NULL
        incr leaf_nets
      } else {
        incr trunk_nets
      }
    }
    puts "Clock nets at single spacing: $leaf_nets leaf, $trunk_nets trunk nets keep the rule"

    # Over the map macros TopMetal1 is the only upright layer. The global
    # router counts a TopMetal1 track as blocked only where a power strap
    # covers its centre line, and a 2.2 um strap on the 3.28 um pitch covers
    # none, so it saw every track over the map column as free. The detailed
    # router loses the two or three tracks beside each strap to its spacing,
    # 5 of each 23 under a VDD and VSS pair (22%). In d997075's route the
    # map column's east half (x 3,600 to 3,900 um) carried a net on every
    # track that the detailed router could use, three nets more came down
    # through the macro grid's Metal5 stripes, and two of those stayed
    # shorted (runs/stilt_acq_stacked.rst, section 13). An obstruction on
    # the tracks that each strap takes from the detailed router gives the
    # global router the same count there. It lies a spacing and more from
    # every free track, so the detailed router loses nothing more to it.
    set map_box {}
    foreach macro [macro_insts] {
      if {[string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
        set box [$macro getBBox]
        if {$map_box eq {}} {
          set map_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lassign $map_box x0 y0 x1 y1
          set map_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
      }
    }
    if {$map_box eq {}} {
      fail "no map macro found for the TopMetal1 strap obstructions"
    }
    set strap_obstructions [strap_track_obstructions TopMetal1 $map_box]
    if {$strap_obstructions == 0} {
      fail "no TopMetal1 strap found over the map column"
    }
    puts "TopMetal1 strap obstructions over the map column: $strap_obstructions"
  }

  # Congestion is judged here and stops the flow. The route is kept with
  # its report, which exists only where the route overflows, so that the
  # map can be read.
  set congestion $out_dir/reports/groute_congestion.rpt
  file delete $congestion
  global_route -congestion_iterations 100 -congestion_report_file $congestion -allow_congestion -verbose
  estimate_global_route
  set figures $out_dir/reports/flow_slack_groute.txt
  file delete $figures
  slack_line groute $figures

  # Repair against the routed wires, as the tree's repair saw only
  # placement estimates
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  gather_row_channels_if_stacked
  detailed_placement {*}$legalize_args
  global_route -end_incremental -congestion_report_file $congestion
  estimate_global_route
  set test_inputs [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_inputs
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 10 -repair_tns 100
  unset_case_analysis $test_inputs
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  repair_design -slew_margin 30 -cap_margin 30
  global_route -start_incremental
  gather_row_channels_if_stacked
  detailed_placement {*}$legalize_args
  global_route -end_incremental -congestion_report_file $congestion
  estimate_global_route
  slack_line repaired $figures

  set overflow 0
  if {[file exists $congestion]} {
    set handle [open $congestion]
    set overflow [regexp -all -line {violation type} [read $handle]]
    close $handle
  }
  puts "FIGURES groute overflow markers $overflow"
  if {$overflow} {
    write_db $out_dir/groute_overflow.odb
    fail "global route overflows in $overflow places, see $congestion"
  }

  # ------------------------------------------------------------------------
  # Antennas
  # ------------------------------------------------------------------------

  # Slew and capacitance are repaired with a margin above, since after
  # antenna repair the router's estimate is stale (EST-0104) and an
  # incremental route crashes the detailed placer, so the figures here read
  # placement estimates
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  check_placement -verbose -report_file_name $out_dir/reports/groute_check_placement.rpt
  estimate_parasitics -placement
  slack_line antenna $figures
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/groute_electrical.rpt

  write_db $out_dir/groute.odb
  exit
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

set drc_report $out_dir/reports/route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -save_guide_updates \
  -verbose 1

# Antennas that the router's wires still break: diodes, and the router
# again on the changed nets
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas $diode_cell -ratio_margin 30
  detailed_route \
    -output_drc $drc_report \
    -save_guide_updates \
    -verbose 1
}

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "FIGURES route drc $violations"

check_antennas -report_file $out_dir/reports/route_antenna.rpt
write_db $out_dir/route.odb

# --------------------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------------------

# The kit's extraction rules are nominal, so each corner reads the
# extraction with sign-off's capacitance scale, to put the flow's routed
# figure beside sign-off's
proc read_routed_parasitics {odb label} {
  global out_dir flow_dir wire_cap_scale
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$out_dir/${label}_nominal.spef \
    openroad -no_init -no_splash -exit -threads [thread_count] $flow_dir/extract.tcl \
    > $out_dir/logs/extract_$label.log 2>@1
  foreach corner {slow fast} {
    exec python3 $flow_dir/spef_scale.py $out_dir/${label}_nominal.spef $out_dir/${label}_$corner.spef \
      $wire_cap_scale($corner)
    read_spef -corner $corner $out_dir/${label}_$corner.spef
  }
}

set figures $out_dir/reports/flow_slack_route.txt
file delete $figures
read_routed_parasitics $out_dir/route.odb route
slack_line route $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/route_electrical.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $out_dir/reports/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $out_dir/reports/route_paths.rpt

source $flow_dir/eco.tcl

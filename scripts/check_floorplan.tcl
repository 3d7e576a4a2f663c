#!/bin/sh
# ===========================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ===========================================================================
# Usage: scripts/check_floorplan.tcl DATABASE LEVEL \
exec env CHECK_ODB="$1" CHECK_LEVEL="$2" openroad -no_init -no_splash -exit -threads 1 "$0"

set failures 0
set misses 0

# CHECK_LISTED names checks whose failure stands as a listed miss in
# signoff/pending: they print MISS and do not fail the run
set listed [expr {[info exists ::env(CHECK_LISTED)] ? $::env(CHECK_LISTED) : {}}]

proc report {status name figure {details {}}} {
  global failures listed
  if {$status eq "FAIL" && $name in $listed} {
    set status MISS
    incr ::misses
  }
  puts [format "%-4s %-18s %s" $status $name $figure]
  foreach line [lrange $details 0 9] {
    puts "       $line"
  }
  if {[llength $details] > 10} {
    puts "       ... [expr {[llength $details] - 10}] more"
  }
  if {$status ni {PASS MISS}} {
    incr failures
  }
}

# A check that stops on an error fails with the error as its figure
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    report FAIL $name "could not be run: $message"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
  return [rect_of [$object getBBox]]
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, double($x1) - $x0) * max(0.0, double($y1) - $y0)}]
}

proc clip {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  return [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
}

# Area of the union of boxes inside a window, by coordinate compression
proc covered_area {boxes window} {
  set clipped {}
  set xs [list [lindex $window 0] [lindex $window 2]]
  set ys [list [lindex $window 1] [lindex $window 3]]
  foreach box $boxes {
    set part [clip $box $window]
    if {[box_area $part] > 0} {
      lappend clipped $part
      lappend xs [lindex $part 0] [lindex $part 2]
      lappend ys [lindex $part 1] [lindex $part 3]
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach part $clipped {
        lassign $part x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * double([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# Die edge nearest to a box: N, S, E or W
proc nearest_edge {box} {
  global die
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set distances [list W [expr {$x0 - $dx0}] E [expr {$dx1 - $x1}] S [expr {$y0 - $dy0}] N [expr {$dy1 - $y1}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Edge of an instance on which its signal pins lie
proc pin_edge {inst} {
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  set counts [dict create N 0 S 0 E 0 W 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [box_of $iterm] px0 py0 px1 py1
    set distances [list W [expr {$px0 - $x0}] E [expr {$x1 - $px1}] S [expr {$py0 - $y0}] N [expr {$y1 - $py1}]]
    dict incr counts [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# Gap between two boxes along the axis that separates them
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
  return [expr {max($dx, $dy)}]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Single-input cells that a scan or clock path may pass
proc pass_pin {master} {
  switch -glob [$master getName] {
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* - sg13g2_dlyb_* { return A }
    default { return "" }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net that end a scan hop (a scan flop's SCD, a hardened block's
# scan input, a scan output port), through buffers and inverters
proc scan_successors {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 8} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      }
    } elseif {[is_scan_flop $master] && $pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[pass_pin $master] ne "" && $pin eq [pass_pin $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_successors [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Port that clocks a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "none"
    }
    set master [[$driver getInst] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set pin CLK
    } elseif {[pass_pin $master] ne ""} {
      set pin [pass_pin $master]
    } else {
      return "[$master getName] output"
    }
    set net [[[$driver getInst] findITerm $pin] getNet]
  }
  return "none"
}

# A first synchronizer stage takes D from an asynchronous port or from a
# flop of another clock, through buffers at most
proc first_stage {inst asynchronous_ports} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $asynchronous_ports} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
      return [expr {[clock_root $source] ne [clock_root $inst]}]
    }
    if {[pass_pin $master] eq ""} {
      return 0
    }
    set net [[$source findITerm [pass_pin $master]] getNet]
  }
  return 0
}

# Registers and clock gates that a net reaches through combinational cells,
# and the hardened blocks that it reaches before any of them
proc first_registers {start_net} {
  set registers {}
  set blocks {}
  set visited {}
  set nets [list $start_net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || $net in $visited} {
        continue
      }
      lappend visited $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          lappend blocks $inst
        } elseif {[$master findMTerm CLK] ne "NULL"} {
          lappend registers $inst
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $nets]} {
    error "the logic after [$start_net getName] is deeper than 16 cells"
  }
  return [list [lsort -unique $registers] [lsort -unique $blocks]]
}

# Counts over placed cells are taken only when every cell is placed, since
# an unplaced cell sits at the origin
proc require_placed {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr count
    }
  }
  if {$count} {
    error "$count cells are not placed"
  }
}

# Walks one chain from its scan input. Returns the flops in order and the
# end: {port NAME} or {block INST PIN}.
proc walk_chain {start_net limit} {
  set flops {}
  set net $start_net
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      error "[llength $next] scan loads after [llength $flops] flops on net [$net getName]"
    }
    set hop [lindex $next 0]
    if {[lindex $hop 0] ne "flop"} {
      return [list $flops $hop]
    }
    set inst [lindex $hop 1]
    if {[lsearch -exact $flops $inst] >= 0 || [llength $flops] > $limit} {
      error "chain loops at [$inst getName]"
    }
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
}

# ===========================================================================
# Database and targets
# ===========================================================================

if {![info exists ::env(CHECK_ODB)] || ![info exists ::env(CHECK_LEVEL)] ||
    $::env(CHECK_ODB) eq "" || $::env(CHECK_LEVEL) eq ""} {
  puts "FAIL usage: scripts/check_floorplan.tcl DATABASE LEVEL"
  exit 2
}
set odb_file $::env(CHECK_ODB)
set level    $::env(CHECK_LEVEL)

# CHECK_STAGE floorplan: the database before placement, so the chains and
# the crossings, which placement makes, are listed as not checked
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage ni {floorplan place}} {
  puts "FAIL CHECK_STAGE is floorplan or place, not $stage"
  exit 2
}

if {$level ni {acq_branch stilt_acq}} {
  puts "FAIL level $level is neither acq_branch nor stilt_acq"
  exit 2
}
if {[catch {read_db $odb_file} message]} {
  puts "FAIL cannot read $odb_file: $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL $odb_file holds no block named $level"
  exit 2
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]

set die_rect  [$block getDieArea]
set die       [list [$die_rect xMin] [$die_rect yMin] [$die_rect xMax] [$die_rect yMax]]
set core_rect [$block getCoreArea]
set core      [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]]
set die_width  [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
if {$die_width <= 0 || $die_height <= 0 || [box_area $core] <= 0} {
  puts "FAIL $odb_file has no die or core area"
  exit 2
}

# Targets
if {$level eq "acq_branch"} {
  set target_utilization 0.52
  set max_die_area       1420000
  set max_layer          Metal5
  set own_chains         8
  set asynchronous_ports {}
} else {
  set target_utilization 0.50
  set max_die_area       8125000
  set max_layer          TopMetal1
  set own_chains         8
  set asynchronous_ports {rst_n aresetn}
}

# Placed utilization may fall 2 points below the freeze target where the
# logic shrank since, and above 70% a level is taken as unroutable
set utilization_floor   [expr {$target_utilization - 0.02}]
set utilization_ceiling 0.70
set min_macro_channel   120.0
set max_branch_channel  40.0
set keep_out_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}

set macros   {}
set srams    {}
set branches [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams $inst
  } elseif {[$master getName] eq "acq_branch"} {
    if {![regexp {(?:^|[./])u_branch([0-3])$} [$inst getName] -> index]} {
      puts "FAIL branch instance [$inst getName] is not one of u_branch0 to u_branch3"
      exit 2
    }
    dict set branches $index $inst
  }
}

# Outline kind. A stacked strip is about six times as long as it is high,
# the two-row branch under twice, so the branch's shape tells them apart:
# the die at the branch, the branch master at the top, which a turned or
# moved instance does not change. OUTLINE, where it is set, must agree.
set outline ""
if {$level eq "acq_branch"} {
  set outline [expr {$die_width > 3 * $die_height ? "stacked" : "two_row"}]
} elseif {[dict size $branches]} {
  set master [[lindex [dict values $branches] 0] getMaster]
  set outline [expr {[$master getWidth] > 3 * [$master getHeight] ? "stacked" : "two_row"}]
}
set outline_option [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : ""}]
set outline_seen [expr {$outline ne ""}]
if {!$outline_seen} {
  set outline [expr {$outline_option eq "two_row" ? "two_row" : "stacked"}]
}

# Stacked outline targets
set min_row_channel  18.9
set min_west_column  35.0
set min_band         260.0
set map_halo         10.0
set strip_corner     5.0
set strip_pin_pitch  1.26
set strip_pin_layer  Metal3

# The strip's power stores lie end to end with their pins facing the rows
# above them, which must hold at least 250 um
set min_rows_above 250.0

# Keep-out square at the north-east corner, a quarter of the die height
set keep_out_side [expr {$die_height / 4}]
set keep_out [list [expr {[lindex $die 2] - $keep_out_side}] [expr {[lindex $die 3] - $keep_out_side}] \
  [lindex $die 2] [lindex $die 3]]

puts "check_floorplan $level [file tail $odb_file]: die [format %.2f [um $die_width]] x [format %.2f [um $die_height]] um, $outline outline"

# ===========================================================================
# Outline
# ===========================================================================

if {!$outline_seen || $outline_option ne ""} {
  run_check outline_option {
    if {!$outline_seen} {
      report FAIL outline_option "no branch instance shows the outline, taken as $outline"
    } elseif {$outline_option ne $outline} {
      report FAIL outline_option "the database holds the $outline outline, OUTLINE is $outline_option"
    } else {
      report PASS outline_option "$outline, as OUTLINE says"
    }
  }
}

if {$level eq "stilt_acq"} {
  run_check outline {
    set ratio [expr {double($die_width) / $die_height}]
    set figure [format "%.2f x %.2f um, ratio %.4f (2:1)" [um $die_width] [um $die_height] $ratio]
    report [expr {abs($ratio - 2.0) <= 0.005 ? "PASS" : "FAIL"}] outline $figure
  }
}

# The outline goal fixed at RTL freeze
run_check die_area {
  set area [expr {[um $die_width] * [um $die_height]}]
  report [expr {$area <= $max_die_area ? "PASS" : "FAIL"}] die_area \
    [format "%.0f um2 (at most %d)" $area $max_die_area]
}

# ===========================================================================
# Utilization
# ===========================================================================

run_check utilization {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master getName] eq "acq_branch" || [string match *SPACER* $type] ||
        [string match *WELLTAP* $type] || [string match ENDCAP* $type] ||
        [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set area [box_area $core]
  if {$level eq "stilt_acq"} {
    foreach index [dict keys $branches] {
      set area [expr {$area - [box_area [clip [box_of [dict get $branches $index]] $core]]}]
    }
    set area [expr {$area - [box_area [clip $keep_out $core]]}]
  }
  set utilization [expr {$used / $area}]
  set figure [format "%.1f%% of %.0f um2 (target %.0f%%, window %.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] [expr {$area / $dbu / $dbu}] [expr {100 * $target_utilization}] \
    [expr {100 * $utilization_floor}] [expr {100 * $utilization_ceiling}]]
  set ok [expr {$utilization >= $utilization_floor && $utilization <= $utilization_ceiling}]
  report [expr {$ok ? "PASS" : "FAIL"}] utilization $figure
}

# ===========================================================================
# Keep-out
# ===========================================================================

if {$level eq "stilt_acq"} {
  run_check keep_out {
    set problems {}

    # Cells
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps [box_of $inst] $keep_out]} {
        lappend problems "cell [$inst getName] ([[$inst getMaster] getName])"
      }
    }

    # Pins
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $keep_out_layers && [overlaps [rect_of $box] $keep_out]} {
            lappend problems "pin [$bterm getName] on [$layer getName]"
          }
        }
      }
    }

    # Special wires and vias
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![overlaps [rect_of $sbox] $keep_out]} {
            continue
          }
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$sbox getTechLayer] getName]]
          }
          foreach name $layers {
            if {$name in $keep_out_layers} {
              lappend problems "special wire of [$net getName] on $name"
              break
            }
          }
        }
      }
    }

    # Signal wires, segment by segment
    set half_width [dict create]
    foreach name $keep_out_layers {
      dict set half_width $name [expr {[[$tech findLayer $name] getWidth] / 2}]
    }
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set layer ""
      set last {}
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
          set layer [[$decoder getLayer] getName]
          set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
          set point [lrange [$decoder getPoint] 0 1]
          if {$layer in $keep_out_layers} {
            if {![llength $last]} {
              set last $point
            }
            set w [dict get $half_width $layer]
            set segment [list [expr {min([lindex $last 0], [lindex $point 0]) - $w}] \
              [expr {min([lindex $last 1], [lindex $point 1]) - $w}] \
              [expr {max([lindex $last 0], [lindex $point 0]) + $w}] \
              [expr {max([lindex $last 1], [lindex $point 1]) + $w}]]
            if {[overlaps $segment $keep_out]} {
              lappend problems "wire of [$net getName] on $layer"
              break
            }
          }
          set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
          if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
          } else {
            set via [$decoder getVia]
          }
          set layer [[$via getTopLayer] getName]
          if {[llength $last] && [[$via getBottomLayer] getName] in $keep_out_layers} {
            lassign $last x y
            if {[overlaps [list [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]] $keep_out]} {
              lappend problems "via of [$net getName] on [[$via getBottomLayer] getName]"
              break
            }
          }
        }
      }
    }

    # Obstructions must cover the whole square on every layer below TopMetal1
    set full [box_area $keep_out]
    set coverage {}
    foreach name $keep_out_layers {
      set boxes {}
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $name} {
          lappend boxes [rect_of $box]
        }
      }
      set share [expr {[covered_area $boxes $keep_out] / $full}]
      lappend coverage [format "%s %.1f%%" $name [expr {100 * $share}]]
      if {$share < 0.99999} {
        lappend problems [format "obstruction on %s covers %.1f%%" $name [expr {100 * $share}]]
      }
    }

    set figure [format "%.1f um square, %d problems, obstructions %s" [um $keep_out_side] [llength $problems] [join $coverage ", "]]
    report [expr {[llength $problems] ? "FAIL" : "PASS"}] keep_out $figure $problems
  }
}

# ===========================================================================
# Pin sides
# ===========================================================================

run_check pin_sides {
  set sides [dict create]
  set pin_boxes [dict create]
  set problems {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [rect_of $box]
      }
    }
    if {![llength $boxes]} {
      lappend problems "[$bterm getName] is not placed"
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    dict set sides [$bterm getName] [nearest_edge [list $x0 $y0 $x1 $y1]]
    dict set pin_boxes [$bterm getName] [list $x0 $y0 $x1 $y1]
  }

  if {$level eq "acq_branch" && $outline eq "stacked"} {
    # Pin centres keep clear of the strip's corners by the halo that the
    # top draws around every strip
    set corner [expr {round($strip_corner * $dbu)}]
    set counts [dict create N 0 S 0 E 0 W 0]
    dict for {name edge} $sides {
      dict incr counts $edge
      set wanted [expr {[string match smp_* $name] ? "W" : "E"}]
      lassign [dict get $pin_boxes $name] x0 y0 x1 y1
      set centre [expr {($y0 + $y1) / 2.0}]
      if {$edge ne $wanted} {
        lappend problems "$name on $edge, planned $wanted"
      } elseif {($edge eq "W" && $x0 != [lindex $die 0]) || ($edge eq "E" && $x1 != [lindex $die 2])} {
        lappend problems "$name does not reach the $edge edge"
      } elseif {$centre < [lindex $die 1] + $corner || $centre > [lindex $die 3] - $corner} {
        lappend problems [format "%s centre at y %.2f um, within %.1f um of a corner" $name [um $centre] $strip_corner]
      }
    }
    set figure "W [dict get $counts W], E [dict get $counts E], S [dict get $counts S], N [dict get $counts N]"
  } elseif {$level eq "acq_branch"} {
    set edges [lsort -unique [dict values $sides]]
    set long [expr {$die_width >= $die_height ? {N S} : {E W}}]
    if {[llength $edges] != 1} {
      lappend problems "pins on edges $edges"
    } elseif {[lindex $edges 0] ni $long} {
      lappend problems "pins on edge $edges, which is a short edge"
    }
    set figure "[dict size $sides] pins on edge [join $edges {, }]"
  } else {
    set rules {
      smp_*     W
      clk       W
      rst_n     W
      dmd_*     E
      axi_*     S
      irq       S
      scan_*    S
      test_mode S
      aclk      S
      aresetn   S
    }
    if {$outline eq "stacked"} {
      set rules {
        smp_*     W
        dmd_*     E
        clk       S
        rst_n     S
        axi_*     S
        irq       S
        scan_*    S
        test_mode S
        aclk      S
        aresetn   S
      }
    }
    set counts [dict create N 0 S 0 E 0 W 0]
    dict for {name edge} $sides {
      dict incr counts $edge
      set wanted ""
      foreach {pattern side} $rules {
        if {[string match $pattern $name]} {
          set wanted $side
          break
        }
      }
      if {$wanted eq ""} {
        lappend problems "$name has no planned edge"
      } elseif {$edge ne $wanted} {
        lappend problems "$name on $edge, planned $wanted"
      }
    }
    set figure "W [dict get $counts W], E [dict get $counts E], S [dict get $counts S], N [dict get $counts N]"

    # Stacked: demodulator pins between channel B's macro halos, south
    # pins under the east column
    if {$outline eq "stacked"} {
      set map_boxes [lsort -integer -index 1 [lmap inst $srams {
        expr {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] ? [box_of $inst] : [continue]}
      }]]
      set strip_x1 [tcl::mathfunc::max {*}[lmap box [lmap inst [dict values $branches] {box_of $inst}] {lindex $box 2}]]
      set channel_b {}
      if {[llength $map_boxes] != 4} {
        lappend problems "[llength $map_boxes] map macros, so channel B is not found"
      } else {
        set channel_b [list [expr {[lindex $map_boxes 2 3] + round($map_halo * $dbu)}] \
          [expr {[lindex $map_boxes 3 1] - round($map_halo * $dbu)}]]
        append figure [format ", dmd_* within y %.2f to %.2f um" {*}[lmap y $channel_b {um $y}]]
      }
      dict for {name edge} $sides {
        lassign [dict get $pin_boxes $name] x0 y0 x1 y1
        if {$edge eq "E" && [string match dmd_* $name] && [llength $channel_b]} {
          set centre [expr {($y0 + $y1) / 2.0}]
          if {$centre < [lindex $channel_b 0] || $centre > [lindex $channel_b 1]} {
            lappend problems [format "%s centre at y %.2f um, outside channel B" $name [um $centre]]
          }
        } elseif {$edge eq "S" && $x0 < $strip_x1} {
          lappend problems [format "%s at x %.2f um, west of the strips' east edge" $name [um $x0]]
        }
      }
    }
  }
  report [expr {[llength $problems] ? "FAIL" : "PASS"}] pin_sides "$figure, [llength $problems] misplaced" $problems
}

# Strip pin rows: Metal3, centres on whole multiples of the row pitch
if {$level eq "acq_branch" && $outline eq "stacked"} {
  run_check pin_rows {
    set pitch [expr {round($strip_pin_pitch * $dbu)}]
    set rows [dict create W {} E {}]
    set problems {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne $strip_pin_layer} {
            lappend problems "[$bterm getName] on [expr {$layer eq "NULL" ? "no layer" : [$layer getName]}]"
          }
        }
      }
      set box [rect_of [$bterm getBBox]]
      set edge [nearest_edge $box]
      if {$edge in {W E}} {
        dict lappend rows $edge [list [$bterm getName] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
      }
    }
    set figures {}
    dict for {edge row} $rows {
      set row [lsort -integer -index 1 $row]
      lappend figures "[llength $row] $edge"
      for {set i 1} {$i < [llength $row]} {incr i} {
        lassign [lindex $row $i-1] lower_name lower
        lassign [lindex $row $i] upper_name upper
        set step [expr {$upper - $lower}]
        if {$step < $pitch || $step % $pitch} {
          lappend problems [format "%s to %s %.3f um" $lower_name $upper_name [um $step]]
        }
      }
    }
    if {![llength [dict get $rows E]] || ![llength [dict get $rows W]]} {
      lappend problems "no pin row on the [expr {[llength [dict get $rows W]] ? "east" : "west"}] edge"
    }
    report [expr {[llength $problems] ? "FAIL" : "PASS"}] pin_rows \
      "[join $figures {, }] pins on $strip_pin_layer at [format %.2f $strip_pin_pitch] um steps" $problems
  }
}

# ===========================================================================
# Macro orientation
# ===========================================================================

run_check macro_orient {
  set problems {}
  foreach inst $srams {
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend problems "[$inst getName] in [$inst getOrient]"
    }
    if {![$inst isFixed]} {
      lappend problems "[$inst getName] is not fixed"
    }
  }
  if {![llength $srams]} {
    lappend problems "no SRAM macro found"
  }
  set figure "[llength $srams] SRAMs"

  # Strip: power stores end to end at the east end of the south edge, pins
  # up, the working store on the south edge west of them
  if {$level eq "acq_branch" && $outline eq "stacked"} {
    set stores [dict create]
    foreach inst $srams {
      foreach role {u_ps0 u_ps1 u_work} {
        if {[regexp "(?:^|\[./\])${role}(?:\[./\]|\$)" [$inst getName]]} {
          dict set stores $role $inst
        }
      }
    }
    foreach {role orient} {u_ps0 MX u_ps1 MX u_work MX} {
      if {![dict exists $stores $role]} {
        lappend problems "$role is missing"
      } elseif {[[dict get $stores $role] getOrient] ne $orient} {
        lappend problems "$role in [[dict get $stores $role] getOrient], planned $orient"
      }
    }
    if {[dict size $stores] == 3} {
      lassign [lmap role {u_ps0 u_ps1 u_work} {box_of [dict get $stores $role]}] ps0 ps1 work
      foreach {role box} [list u_ps0 $ps0 u_ps1 $ps1 u_work $work] {
        if {[lindex $box 1] != [lindex $core 1]} {
          lappend problems [format "%s at y %.2f um, not on the core's south edge" $role [um [lindex $box 1]]]
        }
      }
      if {[lindex $ps1 0] < [lindex $ps0 2]} {
        lappend problems "u_ps1 is not east of u_ps0"
      }
      if {[lindex $work 2] > [lindex $ps0 0]} {
        lappend problems "u_work is not west of u_ps0"
      }
    }
    append figure ", " [join [lmap role {u_ps0 u_ps1 u_work} {
      expr {[dict exists $stores $role] ? "$role [[dict get $stores $role] getOrient]" : "$role -"}
    }] ", "]
  }

  # Stacked top: strips from the south in one column, map macros from the
  # south in two face-to-face pairs
  if {$level eq "stilt_acq" && $outline eq "stacked"} {
    foreach {index orient} {0 R0 1 R0 2 MX 3 MX} {
      if {![dict exists $branches $index]} {
        lappend problems "u_branch$index is missing"
      } elseif {[[dict get $branches $index] getOrient] ne $orient} {
        lappend problems "u_branch$index in [[dict get $branches $index] getOrient], planned $orient"
      }
    }
    if {[dict size $branches] == 4} {
      set boxes [lmap index {0 1 2 3} {box_of [dict get $branches $index]}]
      for {set index 1} {$index < 4} {incr index} {
        if {[lindex $boxes $index 1] < [lindex $boxes $index-1 3]} {
          lappend problems "u_branch$index is not north of u_branch[expr {$index - 1}]"
        }
      }
      if {[llength [lsort -unique [lmap box $boxes {lindex $box 0}]]] != 1} {
        lappend problems "the strips do not share a west edge"
      }
    }
    set banks [lsort -integer -index 1 [lmap inst $srams {
      expr {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] ? [list $inst [lindex [box_of $inst] 1]] : [continue]}
    }]]
    set banks [lmap item $banks {lindex $item 0}]
    if {[llength $banks] != 4} {
      lappend problems "[llength $banks] map macros, expected 4"
    } else {
      foreach inst $banks orient {MX R0 MX R0} position {1 2 3 4} {
        if {[$inst getOrient] ne $orient} {
          lappend problems "map macro $position from the south ([$inst getName]) in [$inst getOrient], planned $orient"
        }
      }
    }
    append figure ", branches " [join [lmap index {0 1 2 3} {
      expr {[dict exists $branches $index] ? [[dict get $branches $index] getOrient] : "-"}
    }] " "] ", banks " [join [lmap inst $banks {$inst getOrient}] " "]
  } elseif {$level eq "stilt_acq"} {
    set planned {0 MX 1 R180 2 R0 3 MY}
    foreach {index orient} $planned {
      if {![dict exists $branches $index]} {
        lappend problems "u_branch$index is missing"
      } elseif {[[dict get $branches $index] getOrient] ne $orient} {
        lappend problems "u_branch$index in [[dict get $branches $index] getOrient], planned $orient"
      }
    }
    if {[dict size $branches] == 4} {
      lassign [lmap index {0 1 2 3} {box_of [dict get $branches $index]}] b0 b1 b2 b3
      if {[lindex $b0 1] <= [lindex $b2 3] || [lindex $b1 1] <= [lindex $b3 3]} {
        lappend problems "u_branch0 and u_branch1 are not the north row"
      }
      if {[lindex $b0 2] > [lindex $b1 0] || [lindex $b2 2] > [lindex $b3 0]} {
        lappend problems "u_branch0 and u_branch2 are not west of u_branch1 and u_branch3"
      }
    }
    append figure ", branches " [join [lmap index {0 1 2 3} {
      expr {[dict exists $branches $index] ? [[dict get $branches $index] getOrient] : "-"}
    }] " "]
  }
  report [expr {[llength $problems] ? "FAIL" : "PASS"}] macro_orient $figure $problems
}

# ===========================================================================
# Channels
# ===========================================================================

# Face-to-face SRAM pairs: the lower macro has its pins on top, the upper
# one at the bottom, and the channel between them is wide enough for the
# read registers and the hold delays
run_check macro_channel {
  if {$level eq "acq_branch" && $outline eq "stacked"} {
    set problems {}
    set stores [lmap inst $srams {
      expr {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    if {[llength $stores] != 2} {
      lappend problems "[llength $stores] 512x64 macros, expected 2"
      set above 0.0
    } else {
      set above [expr {[um [lindex $core 3]] - max([um [lindex [box_of [lindex $stores 0]] 3]], [um [lindex [box_of [lindex $stores 1]] 3]])}]
      foreach inst $stores {
        if {[pin_edge $inst] ne "N"} {
          lappend problems "[$inst getName] has its pins on edge [pin_edge $inst], not facing the rows above"
        }
        if {[lindex [box_of $inst] 1] != [lindex $core 1]} {
          lappend problems [format "%s at y %.2f um, not on the core's south edge" [$inst getName] [um [lindex [box_of $inst] 1]]]
        }
      }
      if {$above < $min_rows_above} {
        lappend problems [format "%.1f um of rows above the power stores" $above]
      }
    }
    report [expr {[llength $problems] ? "FAIL" : "PASS"}] macro_channel \
      [format "power stores end to end, %.1f um of rows above them (at least %.0f)" $above $min_rows_above] $problems
  } else {
  set stores [lsort -integer -index 1 [lmap inst $srams {
    expr {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] ? [list $inst [lindex [box_of $inst] 1]] : [continue]}
  }]]
  set stores [lmap item $stores {lindex $item 0}]
  set expected [expr {$level eq "acq_branch" ? 2 : 4}]
  set problems {}
  set widths {}
  if {[llength $stores] != $expected} {
    lappend problems "[llength $stores] 512x64 macros, expected $expected"
  } else {
    set pairs {}
    set left $stores
    while {[llength $left]} {
      set first [lindex $left 0]
      set best ""
      foreach other [lrange $left 1 end] {
        set distance [gap [box_of $first] [box_of $other]]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      lappend pairs [list $first $best]
      set left [lsearch -all -inline -not -exact [lrange $left 1 end] $best]
    }
    foreach pair $pairs {
      lassign $pair lower upper
      set width [um [gap [box_of $lower] [box_of $upper]]]
      lappend widths [format %.1f $width]
      if {[pin_edge $lower] ne "N" || [pin_edge $upper] ne "S"} {
        lappend problems "[$lower getName] and [$upper getName] do not face each other"
      }
      if {$width < $min_macro_channel} {
        lappend problems [format "%s to %s channel %.1f um" [$lower getName] [$upper getName] $width]
      }
    }
  }
  report [expr {[llength $problems] ? "FAIL" : "PASS"}] macro_channel \
    "[join $widths {, }] um (at least [format %.0f $min_macro_channel])" $problems
  }
}

# Stacked top: row channels between the strips, the west column and the
# band between the strips and the map macros
if {$level eq "stilt_acq" && $outline eq "stacked"} {
  run_check branch_channel {
    set problems {}
    set widths {}
    set boxes [lsort -integer -index 1 [lmap inst [dict values $branches] {box_of $inst}]]
    if {[llength $boxes] != 4} {
      lappend problems "[llength $boxes] strips, expected 4"
    }
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set width [um [expr {[lindex $boxes $i 1] - [lindex $boxes $i-1 3]}]]
      lappend widths [format %.2f $width]
      if {$width < $min_row_channel || $width > $max_branch_channel} {
        lappend problems [format "row channel %d, %.2f um" $i $width]
      }
    }
    report [expr {[llength $problems] ? "FAIL" : "PASS"}] branch_channel \
      "[join $widths {, }] um ([format %.1f $min_row_channel] to [format %.0f $max_branch_channel])" $problems
  }

  run_check west_column {
    if {![dict size $branches]} {
      error "no strip found"
    }
    set strip_x0 [tcl::mathfunc::min {*}[lmap inst [dict values $branches] {lindex [box_of $inst] 0}]]
    set width [um [expr {$strip_x0 - [lindex $core 0]}]]
    report [expr {$width >= $min_west_column ? "PASS" : "FAIL"}] west_column \
      [format "%.2f um from the core's west edge to the strips (at least %.0f)" $width $min_west_column]
  }

  run_check band {
    set map_x0 [tcl::mathfunc::min {*}[lmap inst $srams {
      expr {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] ? [lindex [box_of $inst] 0] : [continue]}
    }]]
    set strip_x1 [tcl::mathfunc::max {*}[lmap inst [dict values $branches] {lindex [box_of $inst] 2}]]
    set width [expr {[um [expr {$map_x0 - $strip_x1}]] - $map_halo}]
    report [expr {$width >= $min_band ? "PASS" : "FAIL"}] band \
      [format "%.2f um from the strips to the map macros' halos (at least %.0f)" $width $min_band]
  }
}

if {$level eq "stilt_acq" && $outline ne "stacked"} {
  run_check branch_channel {
    set problems {}
    set widths {}
    foreach {west east} {0 1 2 3} {
      if {![dict exists $branches $west] || ![dict exists $branches $east]} {
        lappend problems "u_branch$west or u_branch$east is missing"
        continue
      }
      set width [um [expr {[lindex [box_of [dict get $branches $east]] 0] - [lindex [box_of [dict get $branches $west]] 2]}]]
      lappend widths [format %.1f $width]
      if {$width < 0 || $width > $max_branch_channel} {
        lappend problems [format "u_branch%d to u_branch%d %.1f um" $west $east $width]
      }
    }
    report [expr {[llength $problems] ? "FAIL" : "PASS"}] branch_channel \
      "[join $widths {, }] um (0 to [format %.0f $max_branch_channel])" $problems
  }
}

# The west pins face the spine between the branch halos
if {$level eq "stilt_acq" && $outline ne "stacked"} {
  run_check west_pins {
    set halo [expr {round(5.0 * $dbu)}]
    set south_top [tcl::mathfunc::min {*}[lmap index {0 1 2 3} {
      expr {[lindex [box_of [dict get $branches $index]] 3] < [lindex $core 3] ? [lindex [box_of [dict get $branches $index]] 3] : [lindex $core 3]}
    }]]
    set north_bottom [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {
      expr {[lindex [box_of [dict get $branches $index]] 1] > [lindex $core 1] ? [lindex [box_of [dict get $branches $index]] 1] : [lindex $core 1]}
    }]]
    set low [expr {$south_top + $halo}]
    set high [expr {$north_bottom - $halo}]
    set problems {}
    set count 0
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [rect_of [$bpin getBBox]]
        if {[lindex $box 0] != [lindex $die 0]} {
          continue
        }
        incr count
        if {[lindex $box 1] < $low || [lindex $box 3] > $high} {
          lappend problems [format "%s at y %.2f um" [$bterm getName] [um [lindex $box 1]]]
        }
      }
    }
    if {!$count} {
      lappend problems "no pin on the west edge"
    }
    report [expr {[llength $problems] ? "FAIL" : "PASS"}] west_pins \
      [format "%d pins within y %.2f to %.2f um" $count [um $low] [um $high]] $problems
  }
}

# Nets across the spine and the corridor after placement, against the
# budgets of the specification's floorplan section
if {$level eq "stilt_acq" && $outline ne "stacked"} {
  if {$stage eq "floorplan"} {
    puts [format "%-4s %-18s %s" SKIP crossings "not checked before placement"]
  } else {
    run_check crossings {
      source [file normalize [file join [file dirname [info script]] .. flow crossings.tcl]]
      set counts [count_crossings]
      set problems {}
      set figures {}
      dict for {key value} $counts {
        if {[string match *_um $key]} {
          continue
        }
        lappend figures "$key $value"
        if {$value > [crossing_budget_of $key]} {
          lappend problems "$key $value nets, budget [crossing_budget_of $key]"
        }
      }
      report [expr {[llength $problems] ? "FAIL" : "PASS"}] crossings \
        "[join $figures {, }] (budgets mouth [crossing_budget_of mouth], channels [crossing_budget_of channel_0], banks [crossing_budget_of bank_0])" \
        $problems
    }
  }
}

# The sample pipe's first registers sit in the west column, so that the
# samples reach the strips with the release's timing
if {$level eq "stilt_acq" && $outline eq "stacked"} {
  if {$stage eq "floorplan"} {
    puts [format "%-4s %-18s %s" SKIP sample_registers "not checked before placement"]
  } else {
    run_check sample_registers {
      require_placed
      if {![dict size $branches]} {
        error "no strip found"
      }
      set strip_x0 [tcl::mathfunc::min {*}[lmap inst [dict values $branches] {lindex [box_of $inst] 0}]]
      set problems {}
      set ports 0
      set registers {}
      foreach bterm [$block getBTerms] {
        if {![string match smp_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
          continue
        }
        incr ports
        lassign [first_registers [$bterm getNet]] found blocks
        foreach inst $blocks {
          lappend problems "[$bterm getName] reaches [$inst getName] before a register"
        }
        if {![llength $found]} {
          lappend problems "[$bterm getName] reaches no register"
        }
        foreach inst $found {
          if {[lsearch -exact $registers $inst] >= 0} {
            continue
          }
          lappend registers $inst
          set box [box_of $inst]
          if {[lindex $box 2] > $strip_x0} {
            lappend problems [format "%s (from %s) at x %.2f um" [$inst getName] [$bterm getName] [um [lindex $box 0]]]
          }
        }
      }
      if {!$ports} {
        lappend problems "no smp_* input port"
      }
      report [expr {[llength $problems] ? "FAIL" : "PASS"}] sample_registers \
        [format "%d ports, %d first registers, west of x %.2f um" $ports [llength $registers] [um $strip_x0]] $problems
    }
  }
}

# Nets across the stacked outline's cuts after placement, against the
# budgets of the specification's stacked outline section
if {$outline eq "stacked"} {
  if {$stage eq "floorplan"} {
    puts [format "%-4s %-18s %s" SKIP crossings "not checked before placement"]
  } else {
    run_check crossings {
      require_placed
      source [file normalize [file join [file dirname [info script]] .. flow crossings.tcl]]
      if {$level eq "stilt_acq"} {
        set counts [count_crossings_stacked]
        set keys {west band channel_0 channel_1}
      } else {
        set counts [count_crossings_strip]
        set keys {ps_west ps_middle}
      }
      set problems {}
      set figures {}
      set budgets {}
      foreach key $keys {
        set budget [crossing_budget_stacked $key]
        regsub {_[0-9]+$} $key {} kind
        if {"$kind $budget" ni $budgets} {
          lappend budgets "$kind $budget"
        }
        if {![dict exists $counts $key]} {
          lappend problems "$key was not counted"
          continue
        }
        lappend figures "$key [dict get $counts $key]"
        if {[dict get $counts $key] > $budget} {
          lappend problems "$key [dict get $counts $key] nets, budget $budget"
        }
      }
      report [expr {[llength $problems] ? "FAIL" : "PASS"}] crossings \
        "[join $figures {, }] (budgets [join $budgets {, }])" $problems
    }
  }
}

# ===========================================================================
# Scan chains
# ===========================================================================

if {$stage eq "floorplan"} {
  puts [format "%-4s %-18s %s" SKIP scan_chains "not checked before placement"]
} else {
run_check scan_chains {
  set problems {}
  set flop_count 0
  set domains [dict create]
  set total_chains [expr {$level eq "acq_branch" ? 8 : 40}]
  set limit [llength [$block getInsts]]
  for {set chain 0} {$chain < $total_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      lappend problems "chain $chain has no scan_in or scan_out port"
      continue
    }
    if {[catch {walk_chain [$scan_in getNet] $limit} walked]} {
      lappend problems "chain $chain: $walked"
      continue
    }
    lassign $walked flops end

    if {$chain < $own_chains} {
      if {$end ne [list port "scan_out\[$chain\]"]} {
        lappend problems "chain $chain ends at [lrange $end 0 1]"
        continue
      }
      if {![llength $flops]} {
        lappend problems "chain $chain holds no flop"
        continue
      }
      incr flop_count [llength $flops]
      set roots [lsort -unique [lmap inst $flops {clock_root $inst}]]
      if {[llength $roots] != 1} {
        lappend problems "chain $chain mixes clocks $roots"
      }
      dict incr domains [join $roots /]
      if {[first_stage [lindex $flops end] $asynchronous_ports]} {
        lappend problems "chain $chain ends on [[lindex $flops end] getName], a first synchronizer stage"
      }
      continue
    }

    # Chains of the branches run from the top's port to the branch pin and
    # from the branch pin to the top's port
    set index [expr {($chain - $own_chains) / 8}]
    set bit [expr {($chain - $own_chains) % 8}]
    if {![dict exists $branches $index]} {
      lappend problems "chain $chain: u_branch$index is missing"
      continue
    }
    set branch [dict get $branches $index]
    if {[llength $flops] || [lindex $end 0] ne "block" || [lindex $end 1] ne $branch || [lindex $end 2] ne "scan_in\[$bit\]"} {
      lappend problems "chain $chain does not reach u_branch$index/scan_in\[$bit\]"
      continue
    }
    set out_term [$branch findITerm "scan_out\[$bit\]"]
    if {$out_term eq "NULL" || [catch {walk_chain [$out_term getNet] $limit} walked]} {
      lappend problems "chain $chain: u_branch$index/scan_out\[$bit\] leads nowhere"
      continue
    }
    lassign $walked flops end
    if {[llength $flops] || $end ne [list port "scan_out\[$chain\]"]} {
      lappend problems "chain $chain: u_branch$index/scan_out\[$bit\] does not reach scan_out\[$chain\]"
    }
  }

  # Every scan flop of the level sits in one of its own chains
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      incr scan_flops
    }
  }
  if {$scan_flops != $flop_count} {
    lappend problems "$flop_count of $scan_flops scan flops are on the level's own chains"
  }
  set clocks [join [lmap {root count} $domains {expr {"$count on $root"}}] ", "]
  if {$clocks eq ""} {
    set clocks "none traced"
  }
  set figure "$total_chains chains, $flop_count flops on the own chains ($clocks)"
  report [expr {[llength $problems] ? "FAIL" : "PASS"}] scan_chains $figure $problems
}
}

# ===========================================================================
# Routing layers
# ===========================================================================

# The flow's own routing rule is run with its commands caught, so that the
# check sees the layers that the flow asks for
run_check routing_layers {
  set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
  set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_floorplan_[pid]]
  set ::env(LEVEL) $level
  set ::env(OUT_DIR) $scratch
  set ::env(THREADS) 1
  set requested {}
  rename set_routing_layers flow_set_routing_layers
  rename set_global_routing_layer_adjustment flow_set_global_routing_layer_adjustment
  proc set_routing_layers {args} {
    lappend ::requested_layers $args
  }
  proc set_global_routing_layer_adjustment {args} {}
  set ::requested_layers {}
  set loaded [catch {
    source [file join $flow_dir common.tcl]
    set_routing_rules
  } message]
  rename set_routing_layers {}
  rename set_global_routing_layer_adjustment {}
  rename flow_set_routing_layers set_routing_layers
  rename flow_set_global_routing_layer_adjustment set_global_routing_layer_adjustment
  file delete -force $scratch
  if {$loaded} {
    error "the flow's routing rule did not run: $message"
  }
  if {![llength $::requested_layers]} {
    error "the flow sets no routing layers for $level"
  }

  set problems {}
  set highest ""
  foreach call $::requested_layers {
    foreach {option range} $call {
      if {$option ni {-signal -clock}} {
        continue
      }
      set top [lindex [split $range -] end]
      set highest $top
      if {$top ne $max_layer} {
        lappend problems "$option routing up to $top"
      }
    }
  }

  # Signal pins and any routed wire stay at or below the top layer
  set limit [[$tech findLayer $max_layer] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend problems "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        if {[[$decoder getLayer] getRoutingLevel] > $limit} {
          lappend problems "wire of [$net getName] on [[$decoder getLayer] getName]"
          break
        }
      }
    }
  }
  report [expr {[llength $problems] ? "FAIL" : "PASS"}] routing_layers \
    "flow routes up to $highest (target $max_layer)" $problems
}

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
if {$misses} {
  puts "check_floorplan $level: no failure beyond $misses listed misses"
} else {
  puts "check_floorplan $level: all checks passed"
}
exit 0

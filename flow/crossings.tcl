# ==========================================================================
# crossings.tcl  Net counts across the top's cuts
# ==========================================================================

# Over a branch only TopMetal1 is open, and it runs north to south, so every
# net between the spine and the east region crosses the spine's mouth, the
# upright cut at the branches' east edge. A map channel is entered from its
# west mouth; a net with a pin in the channel and one west of its mouth
# crosses the mouth. North to south, a net that spans a level cut and
# reaches the east region crosses it in the corridor or over the map
# column: the cut is taken at each map macro's mid-height, over the
# corridor and the macro, and not at the worst line through a channel,
# where the channel's own wires run on every layer.
proc crossing_geometry {} {
  set branch_boxes {}
  set bank_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] eq "acq_branch"} {
      lappend branch_boxes $rect
    } else {
      lappend bank_boxes $rect
    }
  }
  if {[llength $branch_boxes] != 4 || [llength $bank_boxes] != 4} {
    error "expected four branches and four map macros"
  }
  return [list $branch_boxes [lsort -integer -index 1 $bank_boxes]]
}

# Pin spans of every signal net: x0 x1 y0 y1, the pin centres and the net
proc net_spans {} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < 2} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $points $net]
  }
  return $spans
}

# Counts, each with its cut position (um):
#   mouth        nets across the spine's mouth
#   channel_N    nets into map channel N (A, then B) across its mouth
#   bank_N       nets across the corridor and map macro N at its mid-height
proc count_crossings {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [crossing_geometry] branch_boxes bank_boxes
  set east_x0 [tcl::mathfunc::max {*}[lmap box $branch_boxes {lindex $box 2}]]
  set spans [net_spans]
  set counts [dict create]

  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $east_x0 && [lindex $span 1] > $east_x0} {
      incr count
    }
  }
  dict set counts mouth $count
  dict set counts mouth_x_um [expr {$east_x0 / double($dbu)}]

  # Channels lie between the two macros of a face-to-face pair. Macro pin
  # centres sit just inside the macro, so the channel's count reaches 2 um
  # into both macros.
  set channel 0
  set edge [expr {round(2.0 * $dbu)}]
  foreach {lower upper} $bank_boxes {
    lassign $lower x0 - - y0
    set y1 [lindex $upper 1]
    set y0 [expr {$y0 - $edge}]
    set y1 [expr {$y1 + $edge}]
    set count 0
    foreach span $spans {
      if {[lindex $span 0] >= $x0} {
        continue
      }
      foreach point [lindex $span 4] {
        lassign $point px py
        if {$px >= $x0 && $py > $y0 && $py < $y1} {
          incr count
          break
        }
      }
    }
    dict set counts channel_$channel $count
    dict set counts channel_${channel}_x_um [expr {$x0 / double($dbu)}]
    incr channel
  }

  set index 0
  foreach box $bank_boxes {
    set cut [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    dict set counts bank_$index [corridor_count $spans $east_x0 $cut]
    dict set counts bank_${index}_y_um [expr {$cut / double($dbu)}]
    incr index
  }
  return $counts
}

proc corridor_count {spans east_x0 cut} {
  set count 0
  foreach span $spans {
    if {[lindex $span 2] < $cut && [lindex $span 3] > $cut && [lindex $span 1] > $east_x0} {
      incr count
    }
  }
  return $count
}

# Figures beside the budgeted counts, reported and not held to a budget:
# the worst line along the spine, and the worst level line over each map
# macro in 2 um steps, 5 um clear of its edges, where its own pin nets lie
proc crossing_extremes {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [crossing_geometry] branch_boxes bank_boxes
  set west_x1 [tcl::mathfunc::min {*}[lmap box $branch_boxes {lindex $box 2}]]
  set east_x0 [tcl::mathfunc::max {*}[lmap box $branch_boxes {lindex $box 2}]]
  set spans [net_spans]
  set figures [dict create]

  set worst 0
  set worst_at 0
  for {set cut [expr {round(10.0 * $dbu)}]} {$cut < $east_x0} {incr cut [expr {round(10.0 * $dbu)}]} {
    set count 0
    foreach span $spans {
      if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} {
        incr count
      }
    }
    if {$count > $worst} {
      set worst $count
      set worst_at $cut
    }
  }
  dict set figures spine_worst [list $worst [expr {$worst_at / double($dbu)}]]

  set index 0
  foreach box $bank_boxes {
    set worst 0
    set worst_at 0
    set margin [expr {round(5.0 * $dbu)}]
    for {set cut [expr {[lindex $box 1] + $margin}]} {$cut <= [lindex $box 3] - $margin} {incr cut [expr {round(2.0 * $dbu)}]} {
      set count [corridor_count $spans $east_x0 $cut]
      if {$count > $worst} {
        set worst $count
        set worst_at $cut
      }
    }
    dict set figures bank_${index}_worst [list $worst [expr {$worst_at / double($dbu)}]]
    incr index
  }
  return $figures
}

# Budgets: the spine's and the corridor's of the specification's floorplan
# section (the mouth is a cut of the spine, a bank's mid-height one of the
# corridor). A channel's mouth is 160 um of Metal3 and Metal5 at a 0.42 um
# pitch, about 515 tracks at the plan's derating; at the same share of the
# tracks as the corridor's budget (400 of 576) it carries about 355 nets.
# The budget of a count's key:
proc crossing_budget_of {key} {
  set budget [dict create mouth 325 channel 355 bank 400]
  regsub {_[0-9]+$} $key {} kind
  return [dict get $budget $kind]
}

# --------------------------------------------------------------------------
# Stacked outline
# --------------------------------------------------------------------------

# In the stacked outline no top net may cross a strip, so every net between
# the west column and the east column runs along a row channel, and the
# band beside the strips carries the top's north-south traffic. Counts,
# each with its cut position (um):
#   west        nets from the west column that run along the row channels
#   band        the worst level cut of the band, taken every 2 um up the
#               core: nets that span the cut, reach east of the strips and
#               do not lie wholly in the map column
#   channel_N   nets into map channel N (A, then B) across its west mouth
proc count_crossings_stacked {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [crossing_geometry] branch_boxes bank_boxes
  set strip_x0 [tcl::mathfunc::min {*}[lmap box $branch_boxes {lindex $box 0}]]
  set strip_x1 [tcl::mathfunc::max {*}[lmap box $branch_boxes {lindex $box 2}]]
  set map_x0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
  set map_edge [expr {$map_x0 - round(10.0 * $dbu)}]
  set spans [net_spans]
  set counts [dict create]

  # The strips' own west pins lie just inside their edge, so the cut is
  # taken 10 um east of it
  set west_cut [expr {$strip_x0 + round(10.0 * $dbu)}]
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $west_cut && [lindex $span 1] > $west_cut} {
      incr count
    }
  }
  dict set counts west $count
  dict set counts west_x_um [expr {$west_cut / double($dbu)}]

  lassign [band_worst_cut [band_spans $spans $strip_x1 $map_edge]] worst worst_at
  dict set counts band $worst
  dict set counts band_y_um [expr {$worst_at / double($dbu)}]

  set channel 0
  set edge [expr {round(2.0 * $dbu)}]
  foreach {lower upper} $bank_boxes {
    lassign $lower x0 - - y0
    set y1 [lindex $upper 1]
    set y0 [expr {$y0 - $edge}]
    set y1 [expr {$y1 + $edge}]
    set count 0
    foreach span $spans {
      if {[lindex $span 0] >= $x0} {
        continue
      }
      foreach point [lindex $span 4] {
        lassign $point px py
        if {$px >= $x0 && $py > $y0 && $py < $y1} {
          incr count
          break
        }
      }
    }
    dict set counts channel_$channel $count
    dict set counts channel_${channel}_x_um [expr {$x0 / double($dbu)}]
    incr channel
  }
  return $counts
}

# Spans of the nets that reach east of the strips and do not lie wholly in
# the map column, the band's candidates
proc band_spans {spans strip_x1 map_edge} {
  set band {}
  foreach span $spans {
    if {[lindex $span 1] > $strip_x1 && [lindex $span 0] < $map_edge} {
      lappend band $span
    }
  }
  return $band
}

proc band_cut_spans {spans cut} {
  set crossing {}
  foreach span $spans {
    if {[lindex $span 2] < $cut && [lindex $span 3] > $cut} {
      lappend crossing $span
    }
  }
  return $crossing
}

# Worst level cut over the band's spans, every 2 um up the core: the count
# and the cut (dbu), the lowest where several tie
proc band_worst_cut {spans} {
  set core [[ord::get_db_block] getCoreArea]
  set step [expr {round(2.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set worst 0
  set worst_at [$core yMin]
  for {set cut [expr {[$core yMin] + $step}]} {$cut < [$core yMax]} {incr cut $step} {
    set count [llength [band_cut_spans $spans $cut]]
    if {$count > $worst} {
      set worst $count
      set worst_at $cut
    }
  }
  return [list $worst $worst_at]
}

# Unit of an instance: its label in units (instance id to unit), else the
# first part of its hierarchical name, the strip's own name for a strip,
# and top for any other instance of the top
proc instance_unit {inst units} {
  if {[dict exists $units [$inst getId]]} {
    return [dict get $units [$inst getId]]
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[[$inst getMaster] isBlock]} {
    return $name
  }
  return top
}

# The band's worst level cut by the units that its nets join, each net
# counted once under the set of its pins' units, a top pin as port.
# Synthesis is flat, so the top's gates carry a unit only through units,
# such as label_units gives; without it they count as top. Returns band,
# band_y_um and sets, unit set and net count pairs, largest first.
proc band_cut_composition {{units {}}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [crossing_geometry] branch_boxes bank_boxes
  set strip_x1 [tcl::mathfunc::max {*}[lmap box $branch_boxes {lindex $box 2}]]
  set map_x0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
  set map_edge [expr {$map_x0 - round(10.0 * $dbu)}]
  set spans [band_spans [net_spans] $strip_x1 $map_edge]
  lassign [band_worst_cut $spans] worst cut

  set sets [dict create]
  foreach span [band_cut_spans $spans $cut] {
    set net [lindex $span 5]
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]

      # Antenna diodes sit on a net beside another unit's pin and belong
      # to none, so they are left out
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      lappend members [instance_unit $inst $units]
    }
    if {[llength [$net getBTerms]]} {
      lappend members port
    }
    dict incr sets [join [lsort -unique $members] +]
  }
  set sets [lsort -stride 2 -index 1 -integer -decreasing $sets]
  return [dict create band $worst band_y_um [expr {$cut / double($dbu)}] sets $sets]
}

# Branch strip: nets that run east past the working store, over the power
# stores to the east pins, counted across the upright cut at PS0's west edge
# and at the middle of the pair. Above the macros only the rows over them
# and Metal5 across them carry level wires.
proc count_crossings_strip {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 2} {
    error "expected two power store macros, found [llength $boxes]"
  }
  lassign [lsort -integer -index 0 $boxes] west east
  set cuts [list ps_west [lindex $west 0] ps_middle [lindex $west 2]]
  set spans [net_spans]
  set counts [dict create]
  foreach {key cut} $cuts {
    set count 0
    foreach span $spans {
      if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} {
        incr count
      }
    }
    dict set counts $key $count
    dict set counts ${key}_x_um [expr {$cut / double($dbu)}]
  }
  return $counts
}

# Budgets of the stacked outline (specification, section 8.1). The band's
# level cut takes the upright tracks of its 270.16 um at the stacked top's
# global route reserves, less those of the power grid: Metal2 562 less 35
# at 70% (368), Metal4 562 less 35 (527) and TopMetal1 82 less 16 (66),
# 961 nets. Derive it again when those reserves or the grid change, since
# it holds the band to what the router can carry. The others take 47% of
# the flow's raw tracks: a map channel's west mouth at about 355 (Metal3
# and Metal5 at 0.42 um in 160 um), the west column's edge at 126 (Metal3
# and Metal5 in three 18.9 um row channels, 42 nets each), and a strip's
# cut over its power stores at 615 (Metal3 and Metal5 in the 275 um of
# rows above them)
proc crossing_budget_stacked {key} {
  set budget [dict create west 126 band 961 channel 355 ps_west 615 ps_middle 615]
  regsub {_[0-9]+$} $key {} kind
  return [dict get $budget $kind]
}

# ==========================================================================
# crossings.tcl  Net counts across the top's spine and corridor cuts
# ==========================================================================

# Over a branch only TopMetal1 is open, and it runs north to south, so a
# net that spans an upright cut over the branches crosses it in the spine.
# A net that spans a level cut and reaches the east region crosses it in
# the corridor or over the map column. Each cut is swept in 10 um steps and
# the worst position is kept.
proc count_crossings {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
  set west_x1  [tcl::mathfunc::min {*}[lmap box $branch_boxes {lindex $box 2}]]
  set east_x0  [tcl::mathfunc::max {*}[lmap box $branch_boxes {lindex $box 2}]]
  set banks_y0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 1}]]
  set banks_y1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]

  # Pin spans of every signal net
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} {
      continue
    }
    set xs [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]
    set ys [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }

  set step [expr {round(10.0 * $dbu)}]
  set spine_worst 0
  set spine_at 0
  for {set cut $west_x1} {$cut < $east_x0} {incr cut $step} {
    set count 0
    foreach span $spans {
      if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} {
        incr count
      }
    }
    if {$count > $spine_worst} {
      set spine_worst $count
      set spine_at $cut
    }
  }
  set corridor_worst 0
  set corridor_at 0
  for {set cut $banks_y0} {$cut < $banks_y1} {incr cut $step} {
    set count 0
    foreach span $spans {
      if {[lindex $span 2] < $cut && [lindex $span 3] > $cut && [lindex $span 1] > $east_x0} {
        incr count
      }
    }
    if {$count > $corridor_worst} {
      set corridor_worst $count
      set corridor_at $cut
    }
  }
  return [dict create spine $spine_worst spine_x_um [expr {$spine_at / double($dbu)}] \
    corridor $corridor_worst corridor_y_um [expr {$corridor_at / double($dbu)}]]
}

# Budgets of the specification's floorplan section
set crossing_budget [dict create spine 325 corridor 400]

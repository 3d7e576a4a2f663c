# ==========================================================================
# regions.tcl  Placement regions of the top's units
# ==========================================================================

source $flow_dir/stilt_acq/units.tcl

# Region geometry from the fixed macros
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[block] getCoreArea]
set branch_boxes {}
set bank_boxes {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] eq "acq_branch"} {
    lappend branch_boxes $rect
  } else {
    lappend bank_boxes $rect
  }
}
set halo [expr {round(5.0 * $dbu)}]
set east_x0  [tcl::mathfunc::max {*}[lmap box $branch_boxes {lindex $box 2}]]
set spine_y0 [tcl::mathfunc::min {*}[lmap box $branch_boxes {expr {[lindex $box 3] < [$core yMax] ? [lindex $box 3] : [$core yMax]}}]]
set spine_y1 [tcl::mathfunc::max {*}[lmap box $branch_boxes {expr {[lindex $box 1] > [$core yMin] ? [lindex $box 1] : [$core yMin]}}]]
set banks_y0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 1}]]
set banks_y1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]
set keep_out [expr {round(([$core yMax] + [$core yMin]) / 4.0)}]
set keep_out_x0 [expr {[$core xMax] + [$core xMin] - $keep_out}]

# Spine: register file, track loop, adder tree, samples and branch ports.
# East: AXI south of the banks, the map at them, the peak check north of
# them beside the keep-out.
set spine_box [list [$core xMin] [expr {$spine_y0 + $halo}] $east_x0 [expr {$spine_y1 - $halo}]]
set regions [dict create \
  spine [list units {u_regs u_track u_psum u_samples u_core_reset u_branch0 u_branch1 u_branch2 u_branch3} \
               boxes [list $spine_box]] \
  axi   [list units {u_axi u_axi_reset} \
               boxes [list [list $east_x0 [$core yMin] [$core xMax] $banks_y0]]] \
  map   [list units {u_map} \
               boxes [list [list $east_x0 $banks_y0 [$core xMax] $banks_y1]]] \
  peak  [list units {u_peak} \
               boxes [list [list $east_x0 $banks_y1 $keep_out_x0 [$core yMax]]]]]

array set unit [label_units]
set members [dict create]
foreach inst [[block] getInsts] {
  if {[info exists unit([$inst getId])]} {
    dict lappend members $unit([$inst getId]) $inst
  }
}

# OpenROAD's global placer counts every fixed macro of the die into each
# region's free area and diverges (GPL-0304), and seeding the units in their
# regions and moving strays back after placement raised the crossings, so
# the regions are not imposed. Each unit's share of cells inside its region
# is reported after global placement, beside the crossing counts.
set region_cells [dict create]
dict for {name spec} $regions {
  set cells {}
  foreach unit_name [dict get $spec units] {
    if {![dict exists $members $unit_name]} {
      fail "unit $unit_name has no cells for region $name"
    }
    lappend cells {*}[dict get $members $unit_name]
  }
  dict set region_cells $name $cells
}

proc region_notes {} {
  global regions region_cells
  set notes {}
  dict for {name cells} $region_cells {
    lassign [lindex [dict get $regions $name boxes] 0] x0 y0 x1 y1
    set inside 0
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        incr inside
      }
    }
    lappend notes [format "%-8s %6d cells, %5.1f%% inside" $name [llength $cells] \
      [expr {100.0 * $inside / max(1, [llength $cells])}]]
  }
  return $notes
}

# --------------------------------------------------------------------------
# After global placement
# --------------------------------------------------------------------------

proc after_global_placement {} {
  global out_dir flow_dir crossing_budget outline
  source $flow_dir/crossings.tcl
  if {$outline eq "stacked"} {
    set crossings [count_crossings_stacked]
    set handle [open $out_dir/reports/crossings.txt w]
    dict for {key value} $crossings {
      if {[string match *_um $key]} {
        continue
      }
      set at [dict get $crossings [expr {$key eq "band" ? "band_y_um" : "${key}_x_um"}]]
      puts $handle [format "%-16s %5d  at %7.1f um, budget %d" $key $value $at [crossing_budget_stacked $key]]
    }
    close $handle
    puts "Crossings: $crossings"
    return
  }
  set crossings [count_crossings]
  set handle [open $out_dir/reports/crossings.txt w]
  foreach line [region_notes] {
    puts $handle "region   $line"
  }
  dict for {key value} $crossings {
    if {[string match *_um $key]} {
      continue
    }
    set at [dict get $crossings [expr {[string match bank_* $key] ? "${key}_y_um" : "${key}_x_um"}]]
    puts $handle [format "%-16s %5d  at %7.1f um, budget %d" $key $value $at [crossing_budget_of $key]]
  }
  dict for {key figure} [crossing_extremes] {
    puts $handle [format "%-16s %5d  at %7.1f um, not budgeted" $key {*}$figure]
  }
  close $handle
  puts "Crossings: $crossings"
}

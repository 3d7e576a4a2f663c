# ==========================================================================
# floorplan.tcl  Outline, macros, pins, blockages and scan flops
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views slow
read_verilog $out_dir/synth.v
link_design $level

# --------------------------------------------------------------------------
# Netlist clean-up
# --------------------------------------------------------------------------

# Synthesis buffers are dropped here and placement buffers the nets again
remove_buffers

# One tie cell for each tied pin
foreach tie [list $tie_low $tie_high] {
  lassign $tie tie_cell tie_port
  repair_tie_fanout -separation 5 [get_lib_pins */$tie_cell/$tie_port]
}

# --------------------------------------------------------------------------
# Area
# --------------------------------------------------------------------------

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq $plain_flop} {
    incr flop_count
  }
}

# Scan replacement follows the floorplan, so its area is counted here
set scan_area [expr {$flop_count * ([master_area $scan_flop] - [master_area $plain_flop])}]

# --------------------------------------------------------------------------
# Level floorplan
# --------------------------------------------------------------------------

set core_site [[[ord::get_db] findLib sg13g2_stdcell] findSite CoreSite]
set row_height [expr {[$core_site getHeight] / double($dbu)}]
set site_width [expr {[$core_site getWidth] / double($dbu)}]

proc make_level_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Orient, then move so that the bounding box starts at x y (um)
proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set dx [expr {round($x * $::dbu / $grid) * $grid - [$box xMin]}]
  set dy [expr {round($y * $::dbu / $grid) * $grid - [$box yMin]}]
  $inst setLocation $dx $dy
  $inst setPlacementStatus FIRM
}

# The edge of a macro that holds its signal pins: N, S, E or W
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pins_box {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pins_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    break
  }
  lassign $pins_box x0 y0 x1 y1
  if {$y0 == [$box yMin]} { return S }
  if {$y1 == [$box yMax]} { return N }
  if {$x0 == [$box xMin]} { return W }
  return E
}

# The one macro of a master whose name holds a fragment (brackets unescaped)
proc find_macro {master_pattern fragment} {
  set found {}
  foreach inst [macro_insts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string first $fragment $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one macro $master_pattern named *$fragment*, found [llength $found]"
  }
  return [lindex $found 0]
}

proc halo_blockage {inst halo} {
  set box [$inst getBBox]
  set h [expr {round($halo * $::dbu)}]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
    [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}

# Pins in order along an edge, from start (um) in steps of step: along x on
# the north and south edges, along y on the east and west edges. Returns the
# position after the last pin.
proc place_pin_row {names layer edge start step} {
  set die [[block] getDieArea]
  set position $start
  foreach name $names {
    switch $edge {
      N { set location [list $position [expr {[$die yMax] / double($::dbu) - 0.5}]] }
      S { set location [list $position [expr {[$die yMin] / double($::dbu) + 0.5}]] }
      E { set location [list [expr {[$die xMax] / double($::dbu) - 0.5}] $position] }
      W { set location [list [expr {[$die xMin] / double($::dbu) + 0.5}] $position] }
    }
    set size [expr {$edge in {N S} ? {0.2 1.0} : {1.0 0.2}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
  return $position
}

# Ports matching any pattern, in the order of the patterns, each once
proc ports_matching {patterns {exclude {}}} {
  set ports [lsort -dictionary [lmap bterm [[block] getBTerms] {$bterm getName}]]
  set names {}
  foreach pattern $patterns {
    foreach port $ports {
      if {[string match $pattern $port] && $port ni $names && $port ni $exclude} {
        lappend names $port
      }
    }
  }
  return $names
}

# Every port must have found a place
proc check_ports_placed {} {
  set missing {}
  foreach bterm [[block] getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    fail "ports in no pin group: $missing"
  }
}

source $flow_dir/outline.tcl
set floorplan_notes {}
source $flow_dir/$level/[expr {$outline eq "stacked" ? "floorplan_stacked.tcl" : "floorplan.tcl"}]

# --------------------------------------------------------------------------
# Rows, scan flops and supplies
# --------------------------------------------------------------------------

cut_rows -halo_width_x 2 -halo_width_y 2

# Scan flops go in before the grid, because scan_replace crashes after it
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
set remaining [llength [get_cells -filter "ref_name == $plain_flop" *]]
if {$remaining} {
  fail "$remaining flops kept no scan twin"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supply_pins

check_macros

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set core [[block] getCoreArea]
set die  [[block] getDieArea]
set placed_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set handle [open $out_dir/reports/floorplan.txt w]
puts $handle [format "%-28s %s" level $level]
puts $handle [format "%-28s %.2f x %.2f" die_um [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $handle [format "%-28s %.2f x %.2f" core_um [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $handle [format "%-28s %.0f" synth_cell_area_um2 $cell_area]
puts $handle [format "%-28s %.0f" scan_area_um2 $scan_area]
puts $handle [format "%-28s %.0f" macro_area_um2 $macro_area]
puts $handle [format "%-28s %.0f" core_area_um2 $core_area]
puts $handle [format "%-28s %.1f" core_utilization_pct [expr {100.0 * $placed_area / $core_area}]]
puts $handle [format "%-28s %d" cells [llength [[block] getInsts]]]
foreach line $floorplan_notes {
  puts $handle $line
}
close $handle

write_db $out_dir/floorplan.odb

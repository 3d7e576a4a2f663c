# ==========================================================================
# units.tcl  The top's units and map pairs, labelled from register names
# ==========================================================================

# Synthesis is flat, so a unit's gates carry no name of their own. Each
# gate joins the unit of the first named register or macro that its output
# reaches. A branch claims the cones that drive its inputs, which keeps
# every register on a branch port in the spine.
proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_branch[0-3])$} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z0-9_]+)[.]} $name -> unit]} {
    return $unit
  }
  return {}
}

# The map's per-pair cells: a bank's macro wrapper and read registers
# (g_bank), and the per-bank stages, which synthesis flattens into bit
# vectors over the four banks (34-bit ops, 32-bit sums, 44-bit candidates,
# one 44-bit pair result per pair). Pair A holds banks 0 and 1.
proc map_pair_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_map[.]g_bank\[([0-3])\]} $name -> bank]} {
    return pair[expr {$bank / 2}]
  }
  foreach {register width} {queue 34 s1 34 s2 34 s3 34 s4 34 s3_half 32 s4_sum 32 cand 44} {
    if {[regexp "^u_map\[.\]${register}\\\[(\[0-9\]+)\\\]_reg" $name -> bit]} {
      return pair[expr {$bit / $width / 2}]
    }
  }
  if {[regexp {^u_map[.]pair\[([0-9]+)\]_reg} $name -> bit]} {
    return pair[expr {$bit / 44}]
  }
  return {}
}

proc label_units {{namer unit_of_name}} {
  array set unit {}
  set queue {}
  foreach inst [[block] getInsts] {
    set name [$namer [$inst getName]]
    if {$name ne ""} {
      set unit([$inst getId]) $name
      lappend queue $inst
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set name $unit([$inst getId])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {![info exists unit([$source getId])] && ![[$source getMaster] isBlock]} {
          set unit([$source getId]) $name
          lappend queue $source
        }
      }
    }
  }
  return [array get unit]
}

# Unnamed gates in the backward cone of named instances, up to the next
# named instance: a dict from instance id to 1
proc backward_cone {starts named} {
  set cone [dict create]
  set queue $starts
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set id [$source getId]
        if {![dict exists $named $id] && ![dict exists $cone $id] && ![[$source getMaster] isBlock]} {
          dict set cone $id 1
          lappend queue $source
        }
      }
    }
  }
  return $cone
}

# Standard-cell area that each map channel holds (um2), channel A then B:
# the pair's named registers and macros' input logic, the gates that feed
# only that pair, and in channel B the demodulator output registers at the
# east pins. Scan flops count at their scan area. Gates that feed both
# pairs, or a pair and another unit, count to neither.
proc map_pair_area {} {
  global plain_flop scan_flop
  set named [dict create]
  set starts [dict create pair0 {} pair1 {}]
  set outputs {}
  foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set pair [map_pair_of_name $name]
    if {$pair ne ""} {
      dict set named [$inst getId] $pair
      dict lappend starts $pair $inst
    } elseif {[regexp {^(dmd_|u_dmd[.])} $name]} {
      dict set named [$inst getId] pair1
      lappend outputs $inst
    } elseif {[unit_of_name $name] ne ""} {
      dict set named [$inst getId] other
    }
  }

  if {![llength [dict get $starts pair0]] || ![llength [dict get $starts pair1]] || ![llength $outputs]} {
    fail "map pairs or demodulator outputs were not found by name"
  }

  set cones {}
  foreach pair {pair0 pair1} {
    lappend cones [backward_cone [dict get $starts $pair] $named]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scan_master [[ord::get_db] findMaster $scan_flop]
  set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  set areas {}
  foreach pair {pair0 pair1} cone $cones other [lreverse $cones] {
    set area 0.0
    foreach inst [[block] getInsts] {
      set id [$inst getId]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {([dict exists $named $id] && [dict get $named $id] eq $pair) ||
          ([dict exists $cone $id] && ![dict exists $other $id])} {
        if {[$master getName] eq $plain_flop} {
          set area [expr {$area + $scan_area}]
        } else {
          set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
      }
    }
    lappend areas $area
  }
  return $areas
}

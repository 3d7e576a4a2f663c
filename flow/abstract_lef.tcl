# ==========================================================================
# abstract_lef.tcl  Branch abstract for the top's outline
# ==========================================================================

# Two-row outline: the top's north-south nets cross the branches on
# TopMetal1 between straps, so the abstract is open there. Stacked outline:
# no top net crosses a strip, so the abstract obstructs every layer that
# the branch occupies, TopMetal1 included.
proc write_branch_abstract {path def_file} {
  if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "stacked"} {
    write_abstract_lef -bloat_occupied_layers $path
    puts "Abstract obstructs every occupied layer (stacked outline)"
  } else {
    write_open_abstract $path $def_file
  }
}

# Metal1 to Metal5 are obstructed whole. TopMetal1 carries only the supply
# straps, which are the abstract's VDD and VSS pins, so its whole-layer
# obstruction is dropped and the top routes north to south between straps.
proc write_open_abstract {path def_file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # TopMetal1 holds supply straps only
  set strap_count 0
  foreach net [[block] getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {!$supply} {
          fail "net [$net getName] has a TopMetal1 special wire, so TopMetal1 cannot be opened"
        }
        incr strap_count
      }
    }
  }

  # No signal wire on TopMetal1 in the level's DEF
  set routed [exec awk {/^NETS /,/^END NETS/ { if ($0 ~ /TopMetal1/) n++ } END { print n + 0 }} $def_file]
  if {$routed} {
    fail "$routed routed segments on TopMetal1 in $def_file, so TopMetal1 cannot be opened"
  }

  # Every strap is a pin shape of its supply
  set pin_boxes {}
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set inside 0
        foreach pin $pin_boxes {
          lassign $pin x0 y0 x1 y1
          if {[$sbox xMin] >= $x0 && [$sbox yMin] >= $y0 && [$sbox xMax] <= $x1 && [$sbox yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          fail "a TopMetal1 strap of [$net getName] at [expr {[$sbox xMin] / double($dbu)}] um is not a pin shape"
        }
      }
    }
  }

  write_abstract_lef -bloat_occupied_layers $path.full
  set handle [open $path.full]
  set lines [split [read $handle] \n]
  close $handle
  file delete $path.full

  # Drop the TopMetal1 layer and its rectangles from the OBS section only
  set kept {}
  set in_obs 0
  set skipping 0
  set dropped 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set skipping 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set skipping [expr {[lindex [string trim $line] 1] eq "TopMetal1"}]
      if {$skipping} {
        incr dropped
        continue
      }
    }
    if {$in_obs && $skipping} {
      continue
    }
    lappend kept $line
  }
  if {$dropped != 1} {
    fail "expected one TopMetal1 obstruction in the abstract, found $dropped"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  puts "Abstract open on TopMetal1: $strap_count straps, [llength $pin_boxes] pin shapes"
}

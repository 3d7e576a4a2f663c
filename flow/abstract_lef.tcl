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

# Top abstract. The fuse-bank keep-out at the north-east corner belongs to
# the SoC below TopMetal1, so Metal1 to Metal5 and their vias are cut out of
# every obstruction over it, and an OVERLAP outline of the die less the
# keep-out lets the SoC place cells there. TopMetal1 and TopMetal2 stay
# obstructed over the whole die.
proc write_top_abstract {path} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[block] getDieArea]
  set open_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}

  # Keep-out: the Metal1 obstruction at the die's north-east corner
  set keep_out {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"
        && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend keep_out [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $keep_out] != 1} {
    fail "expected one Metal1 keep-out obstruction at the die's north-east corner, found [llength $keep_out]"
  }
  lassign [lindex $keep_out 0] kx0 ky0 kx1 ky1
  set die_x0 [expr {[$die xMin] / double($dbu)}]
  set die_y0 [expr {[$die yMin] / double($dbu)}]

  write_abstract_lef -bloat_occupied_layers $path.full
  set handle [open $path.full]
  set lines [split [read $handle] \n]
  close $handle
  file delete $path.full

  # Rectangles on the open layers lose their overlap with the keep-out
  set kept {}
  set section ""
  set layer ""
  set cut 0
  set pieces 0
  foreach line $lines {
    set words [regsub -all {[;]} [string trim $line] " ; "]
    set word [lindex $words 0]
    if {$word in {OBS PIN}} {
      set section $word
      set layer ""
    } elseif {$section eq "OBS" && $word eq "END"} {
      lappend kept "    LAYER OVERLAP ;"
      lappend kept [format "      RECT %.3f %.3f %.3f %.3f ;" $die_x0 $die_y0 $kx1 $ky0]
      lappend kept [format "      RECT %.3f %.3f %.3f %.3f ;" $die_x0 $ky0 $kx0 $ky1]
      set section ""
    } elseif {$section eq "PIN" && $word eq "END" && [llength $words] == 2} {
      set section ""
    } elseif {$section ne "" && $word eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$word in {PORT END}} {
      set layer ""
    } elseif {$section ne "" && $layer in $open_layers} {
      if {$word ne "RECT" || [llength $words] != 6 || [lindex $words 5] ne ";"} {
        fail "cannot cut the keep-out from '[string trim $line]' on $layer"
      }
      lassign [lrange $words 1 4] x0 y0 x1 y1
      if {$x1 <= $kx0 || $x0 >= $kx1 || $y1 <= $ky0 || $y0 >= $ky1} {
        lappend kept $line
        continue
      }
      if {$section eq "PIN"} {
        fail "a pin shape on $layer overlaps the keep-out: [string trim $line]"
      }
      incr cut
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      foreach piece [list \
          [list $x0 $y0 $x1 [expr {min($y1, $ky0)}]] \
          [list $x0 [expr {max($y0, $ky1)}] $x1 $y1] \
          [list $x0 [expr {max($y0, $ky0)}] [expr {min($x1, $kx0)}] [expr {min($y1, $ky1)}]] \
          [list [expr {max($x0, $kx1)}] [expr {max($y0, $ky0)}] $x1 [expr {min($y1, $ky1)}]]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 - $px0 > 1e-6 && $py1 - $py0 > 1e-6} {
          lappend kept [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $px0 $py0 $px1 $py1]
          incr pieces
        }
      }
      continue
    }
    lappend kept $line
  }
  if {!$cut} {
    fail "no obstruction on Metal1 to Metal5 crossed the keep-out, so the abstract was not as expected"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  puts [format "Abstract open on Metal1 to Metal5 over the keep-out (x %.3f to %.3f, y %.3f to %.3f um): %d obstructions cut into %d" \
    $kx0 $kx1 $ky0 $ky1 $cut $pieces]
}

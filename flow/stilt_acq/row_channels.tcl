# ==========================================================================
# row_channels.tcl  Keep each west-east chain in one row channel
# ==========================================================================

# Stacked outline only. Repeaters between the west column and the band are
# planned on straight lines and legalized into whichever row channel lies
# nearest, so one chain could hop from channel to channel across a strip,
# which no layer crosses. Cells in the channels that share nets are moved
# into one channel, the one that most of them already occupy (the middle
# one on a tie), keeping their x.
proc gather_row_channels {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strips {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "acq_branch"} {
      set box [$inst getBBox]
      lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $strips] != 4} {
    return 0
  }
  set strips [lsort -integer -index 1 $strips]
  set x0 [lindex $strips 0 0]
  set x1 [lindex $strips 0 2]
  set channels {}
  foreach lower [lrange $strips 0 end-1] upper [lrange $strips 1 end] {
    lappend channels [list [lindex $lower 3] [lindex $upper 1]]
  }
  set middle [expr {[llength $channels] / 2}]

  # Cells in the channels
  array set channel_of {}
  array set inst_of {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx <= $x0 || $cx >= $x1} {
      continue
    }
    set index 0
    foreach channel $channels {
      if {$cy > [lindex $channel 0] && $cy < [lindex $channel 1]} {
        set channel_of([$inst getId]) $index
        set inst_of([$inst getId]) $inst
      }
      incr index
    }
  }

  # Chains: cells joined by a net
  array set parent {}
  foreach id [array names channel_of] {
    set parent($id) $id
  }
  proc find_root {id} {
    upvar parent parent
    while {$parent($id) ne $id} {
      set parent($id) $parent($parent($id))
      set id $parent($id)
    }
    return $id
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set id [[$iterm getInst] getId]
      if {[info exists channel_of($id)]} {
        lappend members $id
      }
    }
    foreach id [lrange $members 1 end] {
      set parent([find_root $id]) [find_root [lindex $members 0]]
    }
  }

  # Each chain into the channel most of its cells occupy
  array set votes {}
  foreach id [array names channel_of] {
    set root [find_root $id]
    dict incr votes($root) $channel_of($id)
  }
  set moved 0
  foreach id [array names channel_of] {
    set root [find_root $id]
    set best $middle
    set best_count -1
    dict for {index count} $votes($root) {
      if {$count > $best_count || ($count == $best_count && $index == $middle)} {
        set best $index
        set best_count $count
      }
    }
    if {$best == $channel_of($id)} {
      continue
    }
    set inst $inst_of($id)
    lassign [lindex $channels $best] y0 y1
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {($y0 + $y1) / 2}]
    incr moved
  }
  return $moved
}

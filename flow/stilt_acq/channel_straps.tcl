# ==========================================================================
# channel_straps.tcl  Missing supply straps in the row channels
# ==========================================================================

# The grid gives each row channel one TopMetal2 strap pair, but where a
# channel's strap lands on the other net's strap it is cut short. In the
# release 2.1 layout of commit d3d501a the middle channel kept its VSS strap
# (y 1,001.48 to 1,005.48 um) and only a 2 um VDD strap on the channel's
# south edge (y 993.00 to 995.00 um), which reaches none of the channel's
# TopMetal1 stubs. Its cells then took VDD along the Metal1 rails from the
# channel's ends, and sign-off read a VDD drop of 2.75% against the top's
# 1.0% (runs/release_2.1.rst). Each net that has no strap across a
# channel's stubs gets one here, in the widest free part of the stubs'
# span, at the layer's spacing from the straps there, with a via on every
# TopMetal1 shape of its own net that it crosses.
proc add_channel_straps {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set strap_layer [$tech findLayer TopMetal2]
  set stub_layer [$tech findLayer TopMetal1]
  set spacing [expr {round(2.0 * $dbu)}]
  set core [$block getCoreArea]

  # Row channels between the stacked strips
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acq_branch"} {
      set box [$inst getBBox]
      lappend strips [list [$box yMin] [$box yMax]]
    }
  }
  if {[llength $strips] != 4} {
    fail "channel straps: [llength $strips] strips found, 4 expected"
  }
  set strips [lsort -integer -index 0 $strips]

  # The grid's TopMetal1 to TopMetal2 via with the lowest TopMetal2 pad, so
  # that the pad stays inside a narrow strap
  set strap_via NULL
  set via_height 0
  foreach via [$block getVias] {
    set pad_height 0
    set layers {}
    foreach box [$via getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box getTechLayer] eq $strap_layer} {
        set pad_height [$box getDY]
      }
    }
    if {"TopMetal1" ni $layers || "TopMetal2" ni $layers} {
      continue
    }
    if {$strap_via eq "NULL" || $pad_height < $via_height} {
      set strap_via $via
      set via_height $pad_height
    }
  }
  if {$strap_via eq "NULL"} {
    fail "channel straps: no TopMetal1 to TopMetal2 via in the grid"
  }

  set added 0
  foreach lower [lrange $strips 0 end-1] upper [lrange $strips 1 end] {
    set channel_y0 [lindex $lower 1]
    set channel_y1 [lindex $upper 0]
    foreach name {VDD VSS} other {VSS VDD} {
      set net [$block findNet $name]

      # The net's stubs in the channel and both nets' straps over it
      set stubs {}
      set tops {}
      set own_straps {}
      set other_straps {}
      foreach net_name [list $name $other] {
        foreach swire [[$block findNet $net_name] getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia] || [$box yMax] <= $channel_y0 || [$box yMin] >= $channel_y1} {
              continue
            }
            set layer [$box getTechLayer]
            if {$net_name eq $name && $layer eq $stub_layer} {
              lappend tops $box
              if {[$box yMin] >= $channel_y0 - 1000 && [$box yMax] <= $channel_y1 + 1000} {
                lappend stubs $box
              }
            } elseif {$layer eq $strap_layer && [$box getDX] > [$box getDY]} {
              if {$net_name eq $name} {
                lappend own_straps [list [$box yMin] [$box yMax]]
              } else {
                lappend other_straps [list [$box yMin] [$box yMax]]
              }
            }
          }
        }
      }
      if {![llength $stubs]} {
        continue
      }
      set span_y0 [tcl::mathfunc::max {*}[lmap box $stubs {$box yMin}]]
      set span_y1 [tcl::mathfunc::min {*}[lmap box $stubs {$box yMax}]]

      # A strap of the net that holds a via on every stub is enough
      set served 0
      foreach strap $own_straps {
        lassign $strap y0 y1
        if {min($y1, $span_y1) - max($y0, $span_y0) >= $via_height} {
          set served 1
        }
      }
      if {$served} {
        continue
      }

      # Widest free part of the stubs' span
      set free [list [list $span_y0 $span_y1]]
      foreach strap [concat $other_straps $own_straps] {
        lassign $strap y0 y1
        set next {}
        foreach part $free {
          lassign $part a b
          if {$y1 + $spacing <= $a || $y0 - $spacing >= $b} {
            lappend next $part
            continue
          }
          if {$y0 - $spacing > $a} {
            lappend next [list $a [expr {$y0 - $spacing}]]
          }
          if {$y1 + $spacing < $b} {
            lappend next [list [expr {$y1 + $spacing}] $b]
          }
        }
        set free $next
      }
      set best {}
      foreach part $free {
        lassign $part a b
        if {$best eq {} || $b - $a > [lindex $best 1] - [lindex $best 0]} {
          set best $part
        }
      }
      if {$best eq {} || [lindex $best 1] - [lindex $best 0] < $via_height} {
        puts [format "Channel straps: no room for %s in the channel at y %.2f um" $name [expr {$channel_y0 / double($dbu)}]]
        continue
      }
      lassign $best y0 y1
      set y1 [expr {min($y1, $y0 + round(4.0 * $dbu))}]

      # Strap across the core, and a via on each TopMetal1 shape of the
      # net that it crosses, the channel's stubs and the full straps that
      # feed it
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $strap_layer [$core xMin] $y0 [$core xMax] $y1 STRIPE
      set via_y [expr {($y0 + $y1) / 2}]
      set vias 0
      foreach stub $tops {
        if {[$stub getDY] > [$stub getDX] && [$stub getDX] >= round(2.2 * $dbu)
            && [$stub yMin] <= $via_y - $via_height / 2 && [$stub yMax] >= $via_y + $via_height / 2} {
          odb::dbSBox_create $swire $strap_via [expr {([$stub xMin] + [$stub xMax]) / 2}] $via_y STRIPE
          incr vias
        }
      }
      puts [format "Channel straps: %s at y %.2f to %.2f um, %d vias" $name \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $vias]
      incr added
    }
  }
  return $added
}

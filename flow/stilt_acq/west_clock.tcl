# ==========================================================================
# west_clock.tcl  Clock of the stacked top's west column
# ==========================================================================

# The tree builder spreads its upper levels over the whole die, so the
# west column's registers hung on buffers that legalization pushed into
# the row channels, and once routed they arrived 0.96 ns after the mean
# (sign-off port skew, commit 09e656a). The column gets a tree of its own
# instead: a root at the middle row channel's height, two levels of
# buffers up and down the column, the sample pipe's clock gate on the
# root, a trunk of repeaters along the middle row channel to the band, and
# a feed up the band from the clock pin. The feed's input goes on the
# clock port's net once the main tree is built.

proc west_buffer {name master x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc west_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc west_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

# Loads split into four quarters up the column, each quarter behind one
# buffer at its centre that drives leaves of up to eight loads; the
# quarter buffers hang on the given net. Wide mids with long leaf wires
# spread the column's registers over 1.4 ns at the slow corner.
proc west_quarters {loads prefix column_x net} {
  set sorted [lsort -integer -index 2 [lmap iterm $loads {list $iterm {*}[west_xy $iterm]}]]
  set size [expr {([llength $sorted] + 3) / 4}]
  set index 0
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set quarter [lrange $sorted $first [expr {$first + $size - 1}]]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $quarter {lindex $entry 2}]] / [llength $quarter]}]
    set buffer [west_buffer ${prefix}_quarter_$index sg13g2_buf_16 $column_x $y]
    set quarter_net [west_net ${prefix}_quarter_net_$index]
    [$buffer findITerm X] connect $quarter_net
    [$buffer findITerm A] connect $net
    set leaf_index 0
    for {set leaf_first 0} {$leaf_first < [llength $quarter]} {incr leaf_first 8} {
      set group [lrange $quarter $leaf_first [expr {$leaf_first + 7}]]
      set leaf_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set leaf [west_buffer ${prefix}_leaf_${index}_$leaf_index sg13g2_buf_8 $column_x $leaf_y]
      set leaf_net [west_net ${prefix}_leaf_net_${index}_$leaf_index]
      [$leaf findITerm X] connect $leaf_net
      [$leaf findITerm A] connect $quarter_net
      foreach entry $group {
        [lindex $entry 0] connect $leaf_net
      }
      incr leaf_index
    }
    incr index
  }
}

# A buffer of the tree's cell on a net, driving a new net
proc west_stage {name x y input} {
  set buffer [west_buffer $name sg13g2_buf_16 $x $y]
  set net [west_net ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  return $net
}

# Builds the column's tree and trunk; returns the trunk's open input pin
proc build_west_clock {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strips {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq "acq_branch"} {
      set box [$inst getBBox]
      lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $strips] != 4} {
    fail "expected four strips for the west column's clock, found [llength $strips]"
  }
  set strips [lsort -integer -index 1 $strips]
  set strip_x0 [lindex $strips 0 0]
  set strip_x1 [lindex $strips 0 2]
  set channel_y [expr {([lindex $strips 1 3] + [lindex $strips 2 1]) / 2}]
  set core [[block] getCoreArea]
  set column_x [expr {([$core xMin] + $strip_x0 - round(5.0 * $dbu)) / 2}]

  # Sinks on clk west of the strips: registers, and the sample pipe's gate
  set clock_net [[[block] findBTerm clk] getNet]
  set registers {}
  set gates {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getBBox] xMax] >= $strip_x0} {
      continue
    }
    $iterm disconnect
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} {
    fail "no clk register lies in the west column"
  }
  set ::west_register_pins [lmap iterm $registers {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]

  # Root. The registers sit two buffers behind it, to match the gate and
  # the buffer after it on the gated registers' side.
  set root [west_buffer west_clk_root sg13g2_buf_16 $column_x $channel_y]
  set root_net [west_net west_clk_root_net]
  [$root findITerm X] connect $root_net
  set net [west_stage west_clk_pre_1 $column_x $channel_y $root_net]
  set net [west_stage west_clk_pre_2 $column_x $channel_y $net]
  west_quarters $registers west_clk $column_x $net
  set gated 0
  foreach gate $gates {
    [$gate findITerm CLK] connect $root_net
    set gate_net [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
      $iterm disconnect
    }
    incr gated [llength $loads]
    lassign [west_xy [$gate findITerm GCLK]] gate_x gate_y
    set prefix [string map {. _} [$gate getName]]
    set net [west_stage ${prefix}_drive $column_x $gate_y $gate_net]
    west_quarters $loads $prefix $column_x $net
  }

  # Trunk along the middle row channel, 300 um between repeaters
  set pitch [expr {round(300.0 * $dbu)}]
  set start [expr {$strip_x1 + round(5.0 * $dbu)}]
  set stops [expr {int(ceil(double($start - $column_x) / $pitch))}]
  set next [$root findITerm A]
  for {set index 1} {$index < $stops} {incr index} {
    set repeater [west_buffer west_clk_trunk_$index sg13g2_buf_16 [expr {$column_x + $index * $pitch}] $channel_y]
    set net [west_net west_clk_trunk_net_$index]
    [$repeater findITerm X] connect $net
    $next connect $net
    set next [$repeater findITerm A]
  }
  set head [west_buffer west_clk_trunk_0 sg13g2_buf_16 $start $channel_y]
  set net [west_net west_clk_trunk_net_0]
  [$head findITerm X] connect $net
  $next connect $net

  # Feed from the clock pin on the south edge up the band's west side, so
  # that the trunk starts at the port like the main tree: hung on the main
  # tree near the channel it arrived 0.67 ns late (tap 0.88 ns for 0.21 ns)
  set next [$head findITerm A]
  set feeds 0
  for {set y [expr {$channel_y - $pitch}]} {$y > [$core yMin] + $pitch / 2} {set y [expr {$y - $pitch}]} {
    incr feeds
    set repeater [west_buffer west_clk_feed_$feeds sg13g2_buf_16 $start $y]
    set net [west_net west_clk_feed_net_$feeds]
    [$repeater findITerm X] connect $net
    $next connect $net
    set next [$repeater findITerm A]
  }
  puts [format "West column clock: %d registers, %d behind %d gates, %d trunk and %d feed repeaters" \
    [llength $registers] $gated [llength $gates] $stops $feeds]
  return $next
}

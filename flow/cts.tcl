# ==========================================================================
# cts.tcl  Clock trees, early macro clocks, setup and hold repair
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# --------------------------------------------------------------------------
# Views, both corners
# --------------------------------------------------------------------------

load_repair_corners $out_dir/place.odb

# Test inputs stay free, so that shift paths get hold repair too
set ::env(TEST_INPUTS_FREE) 1
read_constraints
load_wire_models {slow fast}
set_routing_rules
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Sinks clocked apart from the tree
# --------------------------------------------------------------------------

# SRAM clock pins (and at the top the branches' clock pins) leave the tree
# builder, which would balance them with the registers, and are hung on the
# tree afterwards at the arrival that each needs
set early_sinks {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[$net getName] ni {clk aclk}} {
      continue
    }
    lappend early_sinks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Sinks clocked apart: [llength $early_sinks]"

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# A gate left where placement put it can stand far from its registers, and
# its subtree then starts with a long wire (a map clock leaf had 900 um).
# Each gate moves to the centre of its sinks before the tree is built.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved_gates 0
foreach inst [[block] getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    incr moved_gates
  }
}
detailed_placement {*}$legalize_args
puts "Clock gates moved to their sinks: $moved_gates"

# Stacked top: the west column's own tree, trunk and feed
# (flow/stilt_acq/west_clock.tcl)
set west_trunk_pin {}
if {$level ne "acq_branch" && [info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "stacked"} {
  source $flow_dir/stilt_acq/west_clock.tcl
  set west_trunk_pin [build_west_clock]
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# IHP's fanout limit of 8 holds on clock nets too: leaf clusters of 8 at
# most, and buffers along the root. At 100 um the top's 4 mm trunks took
# 20 buffer levels and 3.6 ns, so the top spaces them at 200 um.
# The stacked outline's 2.9 mm strip is spaced like the top, since at 100 um
# its registers' mean arrival was 3.28 ns.
set buffer_distance [expr {$level eq "acq_branch" && !([info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "stacked") ? 100 : 200}]
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers $buffer_distance \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# The west column's feed starts on the clock port's net, beside the tree.
# Its own tree left the main one compact, with a register mean of 2.22 ns
# against the strips' 2.33 ns inside, so the strips' clock pins could not
# be hung early enough. Seven buffers of the tree's cell at the port delay
# the main tree by about 0.6 ns, and the three nearest the port the west
# column's feed as well, whose trunk is the longer path.
if {$west_trunk_pin ne {}} {
  set clock_port [[block] findBTerm clk]
  $west_trunk_pin connect [$clock_port getNet]
  set port_box [$clock_port getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) + 10.0}]]
  for {set index 1} {$index <= 7} {incr index} {
    set net [$clock_port getNet]
    set loads {}
    set load_iterms {}
    foreach iterm [$net getITerms] {
      if {$index > 4 || [$iterm getInst] ne [$west_trunk_pin getInst]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend load_iterms $iterm
      }
    }
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_16 -location $port_location \
      -buffer_name clk_root_delay_$index -net_name clk_root_delay_net_$index
    [[lindex $load_iterms 0] getNet] setSigType CLOCK
  }
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The H-tree builder can skip levels and leave a branching net with 16
# loads. Each such net gets one buffer (the driver's cell) for every 8 of
# its loads, grouped from west to east, so the whole subtree gains one
# level alike.
set split_index 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8 || $driver eq {}} {
    continue
  }
  set cell [[[$driver getInst] getMaster] getName]
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[iterm_xy $iterm]}]]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    set pins {}
    set x 0
    set y 0
    foreach entry $group {
      lassign $entry iterm load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
    incr split_index
    insert_buffer -net [$net getName] -load_pins [get_pins $pins] -buffer_cell $cell \
      -location $location -buffer_name clksplit_$split_index -net_name clksplit_net_$split_index
  }
  puts "Split clock net [$net getName]: [llength $loads] loads in $groups groups"
}
foreach net [[block] getNets] {
  if {[string match clksplit_net_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
estimate_parasitics -placement

source /opt/signoff/sdc.tcl
set clock_buffer sg13g2_buf_16

# --------------------------------------------------------------------------
# Long clock wires
# --------------------------------------------------------------------------

# The tree builder can leave a leaf buffer far from its cluster, where the
# blockages push it, and one such map leaf broke the clock slew limit
# (708 ps at typ over 900 um). Every leaf net (no clock buffer among its
# loads) whose driver stands farther than the reach from its loads' centre
# gets repeaters on the line between. Trunk nets are spaced by the tree
# builder and keep their latency.
set clock_reach    250.0
set repeater_cell  sg13g2_buf_16
set repeater_count 0
proc repeat_long_clock_wires {} {
  global clock_reach repeater_cell repeater_count dbu
  estimate_parasitics -placement
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    set load_iterms {}
    set xs 0
    set ys 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set leaf 0
        }
        lappend loads [iterm_name $iterm]
        lappend load_iterms $iterm
        lassign [iterm_xy $iterm] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
    }
    if {![llength $loads] || !$leaf} {
      continue
    }
    lassign [iterm_xy [$net getFirstOutput]] x0 y0
    set x1 [expr {$xs / [llength $loads]}]
    set y1 [expr {$ys / [llength $loads]}]
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count [expr {int($distance / $clock_reach)}]
    if {$count < 1} {
      continue
    }
    set pins [lmap load $loads {sta::find_pin $load}]
    for {set index $count} {$index >= 1} {incr index -1} {
      if {"NULL" in $pins || [llength $pins] != [llength $load_iterms]} {
        fail "clock net [$net getName]: [llength $pins] of [llength $load_iterms] loads found in the timer"
      }
      set fraction [expr {double($index) / ($count + 1)}]
      set x [expr {($x0 + ($x1 - $x0) * $fraction) / double($dbu)}]
      set y [expr {($y0 + ($y1 - $y0) * $fraction) / double($dbu)}]
      set name clock_repeater_[incr repeater_count]
      insert_buffer -buffer_cell $repeater_cell -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      set new_net [[lindex $load_iterms 0] getNet]
      $new_net setSigType CLOCK
      set repeater [[$new_net getFirstOutput] getInst]
      set load_iterms [list [$repeater findITerm A]]
      set pins [list [sta::find_pin "[$repeater getName]/A"]]
    }
    puts [format "Clock net %s: %.0f um to its loads, %d repeaters" [$net getName] $distance $count]
  }
  puts "Clock repeaters: $repeater_count"
  global_connect
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Spread leaves (top)
# --------------------------------------------------------------------------

# At the top the tree builder left leaves whose registers lie far apart: a
# map leaf spanned 822 um and broke the clock slew limit (363 ps at typ),
# and 17 leaves spanned over 300 um. The loads of such a leaf are cut at
# their widest gap along the longer side until each group spans at most
# the limit, and each group gets a buffer of the leaf's cell at its centre,
# so that all of the leaf's registers gain the same one level.
set leaf_span 300.0

proc spread_groups {loads} {
  global leaf_span dbu
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ($width + $height) / double($dbu) <= $leaf_span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set widest 0
  set cut 1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [spread_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
    [spread_groups [lrange $sorted $cut end]]]
}

proc split_spread_leaves {} {
  global dbu split_index
  set split 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set leaf 0
        }
        lappend loads [list $iterm {*}[iterm_xy $iterm]]
      }
    }
    if {!$leaf} {
      continue
    }
    set groups [spread_groups $loads]
    if {[llength $groups] < 2} {
      continue
    }
    set cell [[[[$net getFirstOutput] getInst] getMaster] getName]
    foreach group $groups {
      set pins {}
      set x 0
      set y 0
      foreach entry $group {
        lassign $entry iterm load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        lappend pins [iterm_name $iterm]
      }
      set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
      incr split_index
      # By object: get_pins takes odb's escaped bus names as patterns
      set load_pins [lmap pin $pins {sta::find_pin $pin}]
      if {"NULL" in $load_pins} {
        fail "clock net [$net getName]: a load of [join $pins {, }] not found in the timer"
      }
      insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell $cell \
        -location $location -buffer_name clkgroup_$split_index -net_name clkgroup_net_$split_index
      # insert_buffer appends a number to the names that it is given
      [[lindex $group 0 0] getNet] setSigType CLOCK
    }
    incr split
    puts "Spread clock leaf [$net getName]: [llength $loads] loads in [llength $groups] groups"
  }
  puts "Spread clock leaves split: $split"
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Gated subtrees (top)
# --------------------------------------------------------------------------

# The tree builder balances the subtrees behind clock gates coarsely. At
# the routed top (commit fdbffbe) the map's pipeline subtree, 875
# registers, arrived 0.48 ns before the mean of clk at the slow corner, and
# two of its port registers missed the port skew limit. A subtree whose
# registers' mean arrival leads the clock's mean by more than the
# tolerance gets buffers of the tree's cell in series at its gate's clock
# input, measured again after each round.
set gate_tolerance 0.15

proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc balance_gated_trees {clock} {
  global gate_tolerance split_index clock_buffer dbu
  set per_buffer 0.10
  for {set round 0} {$round < 3} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [sta::time_sta_ui [dict get $means slow]]
    set arrivals [dict create]
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set gate [clock_gate_of $iterm]
      if {$gate ne {}} {
        dict lappend arrivals [$gate getName] [sta::time_sta_ui [dict get $corners slow]]
      }
    }
    set inserted 0
    set leads {}
    dict for {gate_name times} $arrivals {
      set lead [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$lead <= $gate_tolerance} {
        continue
      }
      set count [expr {min(10, max(1, round($lead / $per_buffer)))}]
      set gate [[block] findInst $gate_name]
      set clock_pin [$gate findITerm CLK]
      set location [list [expr {[[$gate getBBox] xMin] / double($dbu)}] [expr {[[$gate getBBox] yMin] / double($dbu)}]]
      for {set index 0} {$index < $count} {incr index} {
        incr split_index
        set load_pin [sta::find_pin [iterm_name $clock_pin]]
        if {$load_pin eq "NULL"} {
          fail "[iterm_name $clock_pin] not found in the timer"
        }
        insert_buffer -net [[$clock_pin getNet] getName] -load_pins [list $load_pin] \
          -buffer_cell $clock_buffer -location $location \
          -buffer_name gate_delay_$split_index -net_name gate_delay_net_$split_index
        [$clock_pin getNet] setSigType CLOCK
      }
      incr inserted $count
      lappend leads [format "%s %.3f ns, %d buffers" $gate_name $lead $count]
    }
    puts [format "Gated subtrees of %s, round %d, mean %.3f ns: %s" $clock $round $mean \
      [expr {[llength $leads] ? [join $leads {; }] : "none lead"}]]
    if {!$inserted} {
      break
    }
    estimate_parasitics -placement
  }
}

# --------------------------------------------------------------------------
# Sinks on trunk nets (top)
# --------------------------------------------------------------------------

# The tree builder can hang a register on a trunk net beside the leaf
# buffers that it drives: a map register at the end of 1,000 um of trunk
# wire had 380 ps of clock slew at typ (commit b9b470c). Every register on
# a trunk net that spans more than the reach gets a buffer of the
# sibling leaves' cell at its group's centre, so it gains the same one
# level as the registers behind those leaves.
set trunk_reach 150.0

proc buffer_trunk_sinks {} {
  global dbu split_index trunk_reach
  set buffered 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set buffers {}
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend buffers $iterm
      } elseif {![$master isBlock] && ![string match sg13g2_*lgcp_* [$master getName]]
                && ![string match sg13g2_inv_* [$master getName]]} {
        lappend sinks [list $iterm $x $y]
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {![llength $buffers] || ![llength $sinks] || $span <= $trunk_reach} {
      continue
    }
    set cell [[[[lindex $buffers 0] getInst] getMaster] getName]
    foreach group [spread_groups $sinks] {
      set pins {}
      set x 0
      set y 0
      foreach entry $group {
        lassign $entry iterm load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        lappend pins [iterm_name $iterm]
      }
      set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
      set load_pins [lmap pin $pins {sta::find_pin $pin}]
      if {"NULL" in $load_pins} {
        fail "clock net [$net getName]: a load of [join $pins {, }] not found in the timer"
      }
      incr split_index
      insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell $cell \
        -location $location -buffer_name clktrunk_$split_index -net_name clktrunk_net_$split_index
      [[lindex $group 0 0] getNet] setSigType CLOCK
      incr buffered [llength $group]
    }
    puts [format "Trunk clock net %s: %d sinks beside %d buffers, %.0f um span" [$net getName] \
      [llength $sinks] [llength $buffers] $span]
  }
  puts "Trunk sinks buffered: $buffered"
  estimate_parasitics -placement
}

if {$level ne "acq_branch"} {
  buffer_trunk_sinks
  split_spread_leaves
  repeat_long_clock_wires
  balance_gated_trees clk
}

# --------------------------------------------------------------------------
# Clock balance
# --------------------------------------------------------------------------

# The aclk registers sit in one corner and their tree is shallow. The
# specification times clk and aclk as one source, so buffers of the tree's
# own cell go in series at the aclk root until both means agree at the slow
# corner.
if {[[block] findBTerm aclk] ne "NULL"} {
  set aclk_net [[[block] findBTerm aclk] getNet]
  set root_xy [[[[block] findBTerm aclk] getBPins] getBBox]
  set root_location [list [expr {[$root_xy xMin] / 1000.0}] [expr {[$root_xy yMax] / 1000.0 + 10.0}]]
  set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
  puts [format "aclk before balance: %.3f ns behind clk" $lag]
  set per_buffer 0.12
  for {set round 0} {$round < 3 && $lag > 0.06} {incr round} {
    set count [expr {max(1, round($lag / $per_buffer))}]
    for {set index 0} {$index < $count} {incr index} {
      set loads [lmap iterm [$aclk_net getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
      }]
      incr split_index
      insert_buffer -net [$aclk_net getName] -load_pins [get_pins $loads] -buffer_cell $clock_buffer \
        -location $root_location -buffer_name aclk_delay_$split_index -net_name aclk_delay_net_$split_index
    }
    estimate_parasitics -placement
    set before $lag
    set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
    set per_buffer [expr {max(0.05, ($before - $lag) / $count)}]
    puts [format "aclk after %d buffers: %.3f ns behind clk" $count $lag]
  }
  foreach net [[block] getNets] {
    if {[string match aclk_delay_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
}

# --------------------------------------------------------------------------
# Early sinks
# --------------------------------------------------------------------------

# Rising-edge arrival (mean of early and late) at a pin, slow corner
proc slow_arrival {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return {}
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Nets of a clock's own tree: from the port through buffers only, so that no
# gated branch is taken
proc tree_nets {clock} {
  set nets [list [[[block] findBTerm $clock] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Arrival that a branch view gives at its clock pin (slow, late)
proc view_latency {} {
  foreach lib [env_list BLOCK_LIBS_slow] {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)} $text -> value]} {
      return $value
    }
  }
  fail "no clock insertion delay in the branch views"
}

# The tap is a tree net near the sink whose driver arrival suits the
# target. Its driver gains one load, a strong buffer next to it, whose wire
# runs to a second buffer beside the sink that drives the pin alone. One
# buffer at the tap driving the whole wire gave a macro 0.30 ns of clock
# slew. The five best-scored taps within reach are tried and the closest
# kept.
set sram_lead       0.50
set tap_buffer      sg13g2_buf_16
set pin_buffer_cell sg13g2_buf_8
set buffer_delay    0.30
set tap_reach       400.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set early_report {}
set early_index 0

foreach entry $early_sinks {
  lassign $entry sink clock
  set sink_inst [$sink getInst]
  set registers [mean_clock_arrival $clock slow]
  if {[[$sink_inst getMaster] getName] eq "acq_branch"} {
    set target [expr {$registers - [view_latency]}]
  } else {
    set target [expr {$registers - $sram_lead}]
  }
  lassign [iterm_xy $sink] sink_x sink_y

  set candidates {}
  set near {}
  foreach net [tree_nets $clock] {
    if {[string match early_* [$net getName]] || [string match west_* [$net getName]]} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || [llength [$net getITerms]] > 8} {
      continue
    }
    set arrival [slow_arrival [iterm_name $driver] $clock]
    if {$arrival eq {}} {
      continue
    }
    lassign [iterm_xy $driver] x y
    set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu)}]
    # About 0.1 ns per 500 um of buffered clock wire
    set guess [expr {$arrival + $buffer_delay + $distance * 0.0002}]
    set candidate [list [expr {abs($guess - $target)}] $net $driver $x $y]
    lappend candidates $candidate
    if {$distance <= $tap_reach} {
      lappend near $candidate
    }
  }
  # A strip's clock pin needs an early tap, which in the stacked top lies
  # near the port, not near the pin
  if {[llength $near] && !([[$sink_inst getMaster] getName] eq "acq_branch" && $west_trunk_pin ne {})} {
    set candidates $near
  }
  if {![llength $candidates]} {
    fail "no tap on the $clock tree for [iterm_name $sink]"
  }

  set name_root early_[incr early_index]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $tap_buffer] ${name_root}_buf]
  set pin_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $pin_buffer_cell] ${name_root}_pin]
  set wire_net [odb::dbNet_create [block] ${name_root}_wire]
  set early_net [odb::dbNet_create [block] ${name_root}_[string map {. _ / _ \\ {} [ _ ] _} [$sink_inst getName]]]
  $wire_net setSigType CLOCK
  $early_net setSigType CLOCK
  [$buffer findITerm X] connect $wire_net
  [$pin_buffer findITerm A] connect $wire_net
  [$pin_buffer findITerm X] connect $early_net
  $sink connect $early_net
  $pin_buffer setLocation $sink_x $sink_y
  $pin_buffer setPlacementStatus PLACED

  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
    lassign $candidate score net driver x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [slow_arrival [iterm_name $sink] $clock]
    [$buffer findITerm A] disconnect
    if {$arrival ne {} && ($best eq {} || abs($arrival - $target) < [lindex $best 0])} {
      set best [list [expr {abs($arrival - $target)}] $net $x $y $arrival]
    }
  }
  lassign $best error net x y arrival
  $buffer setLocation $x $y
  [$buffer findITerm A] connect $net
  lappend early_report [format "%-44s %-6s %8.3f %8.3f %8.3f  %s" [iterm_name $sink] $clock \
    $registers $target $arrival [$net getName]]
}

# --------------------------------------------------------------------------
# Long clock wires (branch)
# --------------------------------------------------------------------------

# The branch signed off with its long leaf wires repeated after its SRAM
# clocks were hung, and keeps that order; the top repeats them before its
# subtrees are balanced
if {$level eq "acq_branch"} {
  repeat_long_clock_wires
}

# --------------------------------------------------------------------------
# Constraints against the built tree
# --------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Setup is repaired in func, with the test inputs held low as sign-off
# holds them. Hold is repaired with them free, so that shift paths are
# covered too.
# Hold buffers are slow and can break the macros' input slew limit, so
# design repair runs again after them
repair_design -slew_margin 20 -cap_margin 20
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 10 -repair_tns 100
unset_case_analysis $test_inputs
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
repair_design -slew_margin 20 -cap_margin 20
gather_row_channels_if_stacked
detailed_placement {*}$legalize_args
optimize_mirroring
check_placement -verbose -report_file_name $out_dir/reports/cts_check_placement.rpt
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set handle [open $out_dir/reports/cts_early_sinks.txt w]
puts $handle [format "%-44s %-6s %8s %8s %8s  %s" sink clock regs_ns target_ns got_ns tap]
foreach line $early_report {
  puts $handle $line
}
close $handle

# Clock nets over the fanout limit
set over {}
foreach net [[block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 9} {
    lappend over "[$net getName] [expr {[llength [$net getITerms]] - 1}]"
  }
}
puts "Clock nets over fanout 8: [llength $over] $over"

report_design_area
file delete $out_dir/reports/flow_slack_cts.txt
slack_line cts $out_dir/reports/flow_slack_cts.txt

write_db $out_dir/cts.odb

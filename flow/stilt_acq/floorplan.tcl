# ==========================================================================
# floorplan.tcl  Top outline, branches, map macros, keep-out and pins
# ==========================================================================

# --------------------------------------------------------------------------
# Objects
# --------------------------------------------------------------------------

foreach index {0 1 2 3} {
  set branch($index) [find_macro acq_branch u_branch$index]
  set bank($index)   [find_macro RM_IHPSG13_1P_512x64* "g_bank\[$index\]"]
}
set branch_width  [expr {[[$branch(0) getMaster] getWidth] / double($dbu)}]
set branch_height [expr {[[$branch(0) getMaster] getHeight] / double($dbu)}]
set map_width     [expr {[[$bank(0) getMaster] getWidth] / double($dbu)}]
set map_height    [expr {[[$bank(0) getMaster] getHeight] / double($dbu)}]

# The top's own area: cells, scan and the map macros, without the branches
set branch_area [expr {4 * $branch_width * $branch_height}]
set top_area    [expr {$cell_area + $scan_area + $macro_area - $branch_area}]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set utilization   0.50
# Each map channel is entered only from its west mouth and from Metal5 over
# the macros, for about 290 nets a pair, so it is wider than the 120 um minimum
set map_channel   160.0
set branch_halo   5.0

# The branches are open to the top on TopMetal1 only, so east-west nets run
# in the spine and nets between the spine and the south-east AXI pins in the
# corridor west of the map macros. Placement regions keep each unit on its
# side of these cuts, and the crossings are counted after placement.
set east_width [expr {$map_width + $map_halo + $corridor}]

# Height from the rows and the spine, from the width of the row and the
# east region at 2:1, and from the utilization of the area left to the top
# (core less branches and keep-out)
set height_rows  [expr {2 * $branch_height + $spine + 2 * $margin_y}]
set height_width [expr {(2 * $branch_width + $row_channel + $east_width + 2 * $margin_x) / 2}]
proc area_left {height} {
  global margin_x margin_y branch_area
  set width [expr {2 * $height}]
  set keep_out [expr {max(0.0, $height / 4 - $margin_x)}]
  return [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - $branch_area - $keep_out * $keep_out}]
}
set height_area [expr {max($height_rows, $height_width)}]
while {[area_left $height_area] < $top_area / $utilization} {
  set height_area [expr {$height_area + $row_height}]
}
set die_height [expr {max($height_rows, $height_width, $height_area)}]
set rows [expr {int(ceil(($die_height - 2 * $margin_y) / $row_height - 1e-6))}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set die_width [expr {round(2 * $die_height / $site_width) * $site_width}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_level_tracks

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]

# --------------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------------

# Every branch turns its pin cluster (R0: east end of the north edge) to the
# centre of the spine
set east_x  [expr {$core_x0 + ceil(($branch_width + $row_channel) / $site_width) * $site_width}]
set north_y [expr {$core_y1 - $branch_height}]
place_macro_at $branch(0) $core_x0 $north_y MX
place_macro_at $branch(1) $east_x  $north_y R180
place_macro_at $branch(2) $core_x0 $core_y0 R0
place_macro_at $branch(3) $east_x  $core_y0 MY

set spine_y0 [expr {$core_y0 + $branch_height}]
set spine_y1 $north_y
set spine_x  [expr {($core_x0 + $branch_width + $east_x) / 2}]
set spine_y  [expr {($spine_y0 + $spine_y1) / 2}]
foreach {index edge} {0 S 1 S 2 N 3 N} {
  if {[pin_edge $branch($index)] ne $edge} {
    fail "u_branch$index has its pins on edge [pin_edge $branch($index)], expected $edge"
  }
}

# --------------------------------------------------------------------------
# East region
# --------------------------------------------------------------------------

set east_x0 [expr {$east_x + $branch_width}]
set keep_out [expr {$die_height / 4}]
set keep_out_x0 [expr {$die_width - $keep_out}]
set keep_out_y0 [expr {$die_height - $keep_out}]
if {$keep_out_x0 < $east_x0} {
  fail "the keep-out reaches the branches"
}

# Two face-to-face pairs above the AXI logic, pins toward each channel. Over
# a macro only TopMetal1 runs upright, so no map net should have to cross
# one.
set axi_height 120.0
set map_x [expr {$core_x1 - $map_width}]
set pair_height [expr {ceil(($map_height + $map_channel) / $row_height) * $row_height + $map_height}]
set pair_a [expr {$core_y0 + ceil($axi_height / $row_height) * $row_height}]
if {$top_outline eq "goal"} {
  # At the goal the spine runs straight east into channel B: bank 2 below
  # the spine's level, bank 3 above it, pair A over the AXI strip. The
  # spine's nets then meet pair B's logic in its channel, and the corridor
  # carries pair A's nets and the AXI's.
  set channel_height [expr {$pair_height - 2 * $map_height}]
  set pair_b [expr {$core_y0 + round(($spine_y - $channel_height / 2 - $map_height - $core_y0) / $row_height) * $row_height}]
  if {$pair_b - ($pair_a + $pair_height) < 2 * $map_halo + 4 * $row_height} {
    fail [format "the gap between the map pairs is %.2f um, under both halos and four rows" \
      [expr {$pair_b - ($pair_a + $pair_height)}]]
  }
} else {
  # The gap between the pairs is a routing street with the demodulator pins
  # at its east end, and its height holds their pin row
  set pair_gap 240.0
  set pair_b [expr {$pair_a + ceil(($pair_height + $pair_gap) / $row_height) * $row_height}]
}
place_macro_at $bank(0) $map_x $pair_a MX
place_macro_at $bank(1) $map_x [expr {$pair_a + $pair_height - $map_height}] R0
place_macro_at $bank(2) $map_x $pair_b MX
place_macro_at $bank(3) $map_x [expr {$pair_b + $pair_height - $map_height}] R0
foreach {index edge} {0 N 1 S 2 N 3 S} {
  if {[pin_edge $bank($index)] ne $edge} {
    fail "u_bank$index has its pins on edge [pin_edge $bank($index)], expected $edge"
  }
}
if {$pair_b + $pair_height + $map_halo > $keep_out_y0} {
  fail "the map macros reach the keep-out"
}
if {$map_x - $map_halo < $east_x0} {
  fail "the map macros reach the branches"
}
set channel_a_y0 [expr {$pair_a + $map_height + $map_halo}]
set channel_a_y1 [expr {$pair_a + $pair_height - $map_height - $map_halo}]
set channel_b_y0 [expr {$pair_b + $map_height + $map_halo}]
set channel_b_y1 [expr {$pair_b + $pair_height - $map_height - $map_halo}]

# --------------------------------------------------------------------------
# Blockages
# --------------------------------------------------------------------------

foreach index {0 1 2 3} {
  halo_blockage $branch($index) $branch_halo
  halo_blockage $bank($index) $map_halo
}

# Map read channels. At the routed outline they are held at 50% for the
# read registers, hold delays and ties. At the goal each channel holds its
# pair's read-modify-write stages, read registers, candidate and pair
# stages, gates and read multiplexer (channel B also the demodulator output
# registers), and its cap follows from those cells.
set channel_caps {50 50}
if {$top_outline eq "goal"} {
  source $flow_dir/stilt_acq/units.tcl
  set channel_area [expr {$map_width * ($channel_a_y1 - $channel_a_y0)}]
  set channel_caps {}
  set figures {}
  # The tree, hold delays and repair add about a fifth
  foreach area [map_pair_area] {
    set need [expr {$area * 1.2 / $channel_area}]
    lappend channel_caps [expr {min(90, max(50, int(ceil(100 * $need / 5.0)) * 5))}]
    lappend figures [format "%.0f um2 (%.1f%% with growth)" $area [expr {100 * $need}]]
  }
  lappend floorplan_notes [format "%-28s A %s, B %s, caps %d%% and %d%%" \
    map_channel_cells {*}$figures {*}$channel_caps]
}
foreach {y0 y1} [list $channel_a_y0 $channel_a_y1 $channel_b_y0 $channel_b_y1] cap $channel_caps {
  create_blockage -region [list $map_x $y0 $core_x1 $y1] -max_density $cap
}

# Routed outline: the gap between the pairs is a street without cells,
# except the demodulator port buffers at its east end, and the strip above
# bank 3 is empty. At the goal the gap is open.
set port_strip 20.0
set street_x0 [expr {$map_x - $map_halo}]
set street_y0 [expr {$pair_a + $pair_height + $map_halo}]
set street_y1 [expr {$pair_b - $map_halo}]
if {$top_outline ne "goal"} {
  odb::dbBlockage_create [block] [expr {round($street_x0 * $dbu)}] [expr {round($street_y0 * $dbu)}] \
    [expr {round(($core_x1 - $port_strip) * $dbu)}] [expr {round($street_y1 * $dbu)}]
}

# North of bank 3 no cells at either outline. Cells there (the map's pipe
# and the peak check at the goal) send their nets south across bank 3 and
# the corridor beside it, where only TopMetal1 and the corridor's tracks
# run north to south.
set north_x0 [expr {$top_outline eq "goal" ? $east_x0 : $street_x0}]
set north_y1 [expr {$top_outline eq "goal" ? $core_y1 : $keep_out_y0}]
odb::dbBlockage_create [block] [expr {round($north_x0 * $dbu)}] \
  [expr {round(($pair_b + $pair_height + $map_halo) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($north_y1 * $dbu)}]

# The corridor is held at 50% at the routed outline and at 40% below
# channel B at the goal, so that its cells leave room for the wires that
# pass through it. Unheld, it filled with the register file's cells along
# its whole height.
if {$top_outline ne "goal"} {
  create_blockage -region [list $east_x0 [expr {$core_y0 + $axi_height}] \
    [expr {$map_x - $map_halo}] [expr {$pair_b + $pair_height}]] -max_density 50
} else {
  create_blockage -region [list $east_x0 [expr {$core_y0 + $axi_height}] \
    [expr {$map_x - $map_halo}] $channel_b_y0] -max_density 40
}

# Row channel between the branches: at the goal held at 10% beside the
# branches, for the repeaters of the test nets that run through it. A
# cell there reaches the spine only over a branch, where no horizontal
# layer is open, and at the goal's density global placement filled it.
if {$top_outline eq "goal"} {
  set row_x0 [expr {$core_x0 + $branch_width}]
  foreach {y0 y1} [list $core_y0 $spine_y0 $spine_y1 $core_y1] {
    create_blockage -region [list $row_x0 $y0 $east_x $y1] -max_density 10
  }
}

# Keep-out for the fuse bank: no cells, and no routing on Metal1 to Metal5
odb::dbBlockage_create [block] [expr {round($keep_out_x0 * $dbu)}] [expr {round($keep_out_y0 * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]

# Rows end at the keep-out, so that no rails are drawn inside it
set keep_out_left [expr {round($keep_out_x0 * $dbu)}]
set keep_out_bottom [expr {round($keep_out_y0 * $dbu)}]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_out_bottom || [$box xMax] <= $keep_out_left} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keep_out_left - $x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create [block] $name $site $x $y $orient HORIZONTAL $sites $spacing
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keep_out_x0 * $dbu)}] [expr {round($keep_out_y0 * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set pin_pitch_x 1.92
set pin_pitch_y 1.26
set group_gap   9.6

proc centred_row {names layer edge centre pitch grid} {
  set start [expr {round(($centre - ([llength $names] - 1) * $pitch / 2) / $grid) * $grid}]
  return [place_pin_row $names $layer $edge $start $pitch]
}

# Samples and the core clock enter the spine from the west, between the
# branch halos
set west [ports_matching {smp_valid smp_i0* smp_q0* smp_i1* smp_q1* clk rst_n smp_i2* smp_q2* smp_i3* smp_q3*}]
set west_top [centred_row $west Metal3 W $spine_y $pin_pitch_y 0.42]
set west_bottom [expr {$west_top - [llength $west] * $pin_pitch_y}]
if {$west_bottom < $spine_y0 + $branch_halo || $west_top > $spine_y1 - $branch_halo} {
  fail "west pins run past the spine between the branch halos"
}

# Demodulator outputs leave east: at the goal from channel B's east end,
# level with the spine; at the routed outline through the street between
# the pairs, since level with the spine they would sit behind bank 2. The
# pin centres must lie between the halos of the macros beside them.
set east [ports_matching {dmd_*}]
if {$top_outline eq "goal"} {
  set east_y0 $channel_b_y0
  set east_y1 $channel_b_y1
} else {
  set east_y0 $street_y0
  set east_y1 $street_y1
}
set east_end [centred_row $east Metal3 E [expr {($east_y0 + $east_y1) / 2}] $pin_pitch_y 0.42]
set east_first [expr {$east_end - [llength $east] * $pin_pitch_y}]
set east_last [expr {$east_end - $pin_pitch_y}]
if {$east_first < $east_y0 || $east_last > $east_y1} {
  fail [format "demodulator pin centres %.2f to %.2f um run past %.2f to %.2f um" \
    $east_first $east_last $east_y0 $east_y1]
}

# Test pins under the row channel between u_branch2 and u_branch3, so that
# scan nets run north through the channel to the branch pins at the spine
set channel_x [expr {$core_x0 + $branch_width + $row_channel / 2}]
set test [ports_matching {scan_en test_mode scan_in* scan_out*}]
set test_end [centred_row $test Metal4 S $channel_x $pin_pitch_x $site_width]
set test_start [expr {$test_end - [llength $test] * $pin_pitch_x}]
if {$test_start < $core_x0 || $test_end > $east_x0} {
  fail "test pins run past the south row"
}

# AXI along the south edge of the east region
set x [expr {ceil(($east_x0 + 20.0) / $site_width) * $site_width}]
set axi [ports_matching {aclk aresetn axi_aw* axi_w* axi_b* axi_ar* axi_r* irq}]
set x [place_pin_row $axi Metal4 S $x $pin_pitch_x]
if {$x > $core_x1} {
  fail "south pins run past the east edge"
}
check_ports_placed

# --------------------------------------------------------------------------
# Notes
# --------------------------------------------------------------------------

foreach index {0 1 2 3} {
  set box [$branch($index) getBBox]
  set x_sum 0.0
  set count 0
  foreach iterm [$branch($index) getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set x_sum [expr {$x_sum + ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
      incr count
    }
  }
  lappend floorplan_notes [format "%-28s %s at %.2f %.2f, cluster %.1f um from the spine centre" \
    u_branch$index [$branch($index) getOrient] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {abs($x_sum / $count - $spine_x)}]]
}
lappend floorplan_notes [format "%-28s %.2f x %.2f" branch_um $branch_width $branch_height]
lappend floorplan_notes [format "%-28s %.0f" top_area_um2 $top_area]
lappend floorplan_notes [format "%-28s %.0f" area_left_um2 [area_left $die_height]]
lappend floorplan_notes [format "%-28s %.1f" top_utilization_pct [expr {100 * $top_area / [area_left $die_height]}]]
lappend floorplan_notes [format "%-28s %.2f" spine_um [expr {$spine_y1 - $spine_y0}]]
lappend floorplan_notes [format "%-28s %.2f" row_channel_um [expr {$east_x - $core_x0 - $branch_width}]]
lappend floorplan_notes [format "%-28s %.2f" east_region_um [expr {$core_x1 - $east_x0}]]
lappend floorplan_notes [format "%-28s %.2f" corridor_um [expr {$map_x - $map_halo - $east_x0}]]
lappend floorplan_notes [format "%-28s %.2f" keep_out_um $keep_out]
lappend floorplan_notes [format "%-28s A %.2f to %.2f, B %.2f to %.2f (spine %.2f to %.2f)" map_channels_y_um \
  $channel_a_y0 $channel_a_y1 $channel_b_y0 $channel_b_y1 $spine_y0 $spine_y1]
lappend floorplan_notes [format "%-28s %.2f" map_pair_gap_um [expr {$pair_b - $pair_a - $pair_height}]]
lappend floorplan_notes [format "%-28s %.2f to %.2f" east_pins_y_um $east_first $east_last]
lappend floorplan_notes [format "%-28s rows %.0f, width %.0f, area %.0f" height_limits_um \
  $height_rows $height_width $height_area]

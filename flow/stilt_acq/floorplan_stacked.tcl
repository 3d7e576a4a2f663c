# ==========================================================================
# floorplan_stacked.tcl  Top with stacked branch strips, one east column
# ==========================================================================

# The stacked outline (specification, section 8.1): the four branch strips
# stack from the south with plain row channels between them, a narrow west
# column holds the sample pipe, and one column east of the strips holds the
# band (adder tree, track loop and the rest of the top's logic), the map
# column of two face-to-face pairs and, at its south end, the AXI strip
# above the AXI, test, clock and reset pins. No top net crosses a strip, so
# the strip's abstract obstructs every layer.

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
set branch_rows   [expr {round($branch_height / $row_height)}]
if {abs($branch_rows * $row_height - $branch_height) > 1e-3} {
  fail "the branch strip's height $branch_height um is not a whole number of rows"
}

set branch_area [expr {4 * $branch_width * $branch_height}]
set top_area    [expr {$cell_area + $scan_area + $macro_area - $branch_area}]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set utilization   0.50
set west_column   35.0
set band_min      260.0
set channel_rows  5
set map_channel   160.0
set branch_halo   5.0
set axi_height    120.0

# Height: the stack of four strips with three row channels, the width that
# the west column, a strip, the band and the map column need at 2:1, and
# the utilization of the area left to the top (core less strips and
# keep-out); the largest of the three, in whole rows
set height_stack [expr {(4 * $branch_rows + 3 * $channel_rows) * $row_height + 2 * $margin_y}]
set height_width [expr {(2 * $margin_x + $west_column + $branch_width + $band_min + $map_halo + $map_width) / 2}]
proc area_left {height} {
  global margin_x margin_y branch_area
  set width [expr {2 * $height}]
  set keep_out [expr {max(0.0, $height / 4 - $margin_x)}]
  return [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - $branch_area - $keep_out * $keep_out}]
}
set height_area [expr {max($height_stack, $height_width)}]
while {[area_left $height_area] < $top_area / $utilization} {
  set height_area [expr {$height_area + $row_height}]
}
set die_height [expr {max($height_stack, $height_width, $height_area)}]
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
# Strips
# --------------------------------------------------------------------------

# Rows left over from the stack widen the channels, the middle one first,
# since it carries the clock trunk to the west column
set spare [expr {$rows - 4 * $branch_rows}]
if {$spare < 3 * $channel_rows} {
  fail "the core's $rows rows leave $spare for three row channels"
}
set side_rows [expr {$spare / 3}]
set channels [list $side_rows [expr {$spare - 2 * $side_rows}] $side_rows]

# u_branch0 and u_branch1 in R0 and u_branch2 and u_branch3 in MX, so that
# the four east pin rows (north end of the east edge in R0) cluster towards
# the middle of the band
set strip_x0 [expr {$core_x0 + ceil($west_column / $site_width) * $site_width}]
set strip_x1 [expr {$strip_x0 + $branch_width}]
set y $core_y0
set strip_y {}
foreach index {0 1 2 3} orient {R0 R0 MX MX} {
  place_macro_at $branch($index) $strip_x0 $y $orient
  lappend strip_y $y
  set y [expr {$y + $branch_height}]
  if {$index < 3} {
    set y [expr {$y + [lindex $channels $index] * $row_height}]
  }
}
if {$y > $core_y1 + 1e-3} {
  fail "the strips run past the core's north edge"
}

# Pin edges: samples on the west edge, everything else on the east edge
foreach index {0 1 2 3} {
  set box [$branch($index) getBBox]
  foreach iterm [$branch($index) getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set pin [$iterm getBBox]
    set side [expr {[$pin xMin] == [$box xMin] ? "W" : ([$pin xMax] == [$box xMax] ? "E" : "?")}]
    set want [expr {[string match smp_* $name] ? "W" : "E"}]
    if {$side ne $want} {
      fail "u_branch$index pin $name lies on edge $side, expected $want"
    }
  }
}

# --------------------------------------------------------------------------
# East column
# --------------------------------------------------------------------------

set keep_out [expr {$die_height / 4}]
set keep_out_x0 [expr {$die_width - $keep_out}]
set keep_out_y0 [expr {$die_height - $keep_out}]

# Two face-to-face pairs at the column's east side above the AXI strip,
# pins toward each channel. Channel B lies level with the middle of the
# stack, where the strips' pin rows, the adder tree and the track loop
# are, and the demodulator pins leave from its east end.
set map_x [expr {$core_x1 - $map_width}]
set pair_height [expr {ceil(($map_height + $map_channel) / $row_height) * $row_height + $map_height}]
set channel_height [expr {$pair_height - 2 * $map_height}]
set pair_a [expr {$core_y0 + ceil($axi_height / $row_height) * $row_height}]
set middle [expr {($core_y0 + $core_y1) / 2}]
set pair_b [expr {$core_y0 + round(($middle - $channel_height / 2 - $map_height - $core_y0) / $row_height) * $row_height}]
if {$pair_b - ($pair_a + $pair_height) < 2 * $map_halo + 4 * $row_height} {
  fail [format "the gap between the map pairs is %.2f um, under both halos and four rows" \
    [expr {$pair_b - ($pair_a + $pair_height)}]]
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
set band [expr {$map_x - $map_halo - $strip_x1}]
if {$band < $band_min} {
  fail [format "the band is %.2f um, under %.2f um" $band $band_min]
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

# Each map channel holds its pair's read-modify-write stages, read
# registers, candidate and pair stages and its share of the gates, and its
# cap follows from those cells, with a fifth for the tree, hold delays and
# repair
source $flow_dir/stilt_acq/units.tcl
set channel_area [expr {$map_width * ($channel_a_y1 - $channel_a_y0)}]
set channel_caps {}
set figures {}
foreach area [map_pair_area] {
  set need [expr {$area * 1.2 / $channel_area}]
  lappend channel_caps [expr {min(90, max(50, int(ceil(100 * $need / 5.0)) * 5))}]
  lappend figures [format "%.0f um2 (%.1f%% with growth)" $area [expr {100 * $need}]]
}
lappend floorplan_notes [format "%-28s A %s, B %s, caps %d%% and %d%%" \
  map_channel_cells {*}$figures {*}$channel_caps]
foreach {y0 y1} [list $channel_a_y0 $channel_a_y1 $channel_b_y0 $channel_b_y1] cap $channel_caps {
  create_blockage -region [list $map_x $y0 $core_x1 $y1] -max_density $cap
}

# No cells north of bank 3 or between the pairs over the map column: their
# nets would cross a bank, where only TopMetal1 runs upright. Placed there,
# the map's shared stages sent about 250 nets across banks 1 and 2, against
# about 190 TopMetal1 tracks.
odb::dbBlockage_create [block] [expr {round(($map_x - $map_halo) * $dbu)}] \
  [expr {round(($pair_b + $pair_height + $map_halo) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($keep_out_y0 * $dbu)}]
odb::dbBlockage_create [block] [expr {round(($map_x - $map_halo) * $dbu)}] \
  [expr {round(($pair_a + $pair_height + $map_halo) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round(($pair_b - $map_halo) * $dbu)}]

# Row channels between the strips are held at 10%: a cell there reaches
# the band or the west column only along the channel, and they carry the
# clock trunk and the few nets between the west column and the band
foreach index {0 1 2} {
  set y0 [expr {[lindex $strip_y $index] + $branch_height}]
  set y1 [lindex $strip_y [expr {$index + 1}]]
  create_blockage -region [list $strip_x0 $y0 $strip_x1 $y1] -max_density 10
}

# The two outer row channels take no cells at all. Release 2.1's first
# placement (run C, commit ba0da08) put port registers of the branches
# (cfg_data, cfg_addr, nco_freq, u_psum.data_q, u_regs.slope) into the
# channel between the two south strips, under the 10% cap on average but
# packed toward the band. A three-iteration global route of that placement
# overflowed 154 times, all within x 2,800 to 2,950 um and y 450 to 600
# um, where release 2.0's placement overflowed twice, and its full global
# route took 48 iterations. With only the channel's last 160 um blocked the
# registers moved west along it and 32 overflows stayed at its mouth
# (runs/release_2.1.rst). The strips have no pins on their long edges, so
# an outer channel serves only cells placed in it; the few nets between the
# west column and the band, and the clock trunk, keep the middle channel.
foreach index {0 2} {
  set y0 [expr {[lindex $strip_y $index] + $branch_height}]
  set y1 [lindex $strip_y [expr {$index + 1}]]
  odb::dbBlockage_create [block] [expr {round($strip_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($strip_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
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

proc centred_row {names layer edge centre pitch grid} {
  set start [expr {round(($centre - ([llength $names] - 1) * $pitch / 2) / $grid) * $grid}]
  return [place_pin_row $names $layer $edge $start $pitch]
}

# Each strip's samples enter on the west edge level with its west pin row,
# and the shared sample valid level with the middle row channel
set west_rows {}
foreach index {0 1 2 3} {
  set names [ports_matching [list smp_i$index* smp_q$index*]]
  set centre [expr {[lindex $strip_y $index] + $branch_height / 2}]
  set end [centred_row $names Metal3 W $centre $pin_pitch_y 0.42]
  lappend west_rows [format "%.2f to %.2f" [expr {$end - [llength $names] * $pin_pitch_y}] [expr {$end - $pin_pitch_y}]]
}
set middle_channel [expr {([lindex $strip_y 1] + $branch_height + [lindex $strip_y 2]) / 2}]
centred_row [ports_matching smp_valid] Metal3 W $middle_channel $pin_pitch_y 0.42

# Demodulator outputs leave from channel B's east end; the pin centres must
# lie between the halos of the macros beside them
set east [ports_matching {dmd_*}]
set east_end [centred_row $east Metal3 E [expr {($channel_b_y0 + $channel_b_y1) / 2}] $pin_pitch_y 0.42]
set east_first [expr {$east_end - [llength $east] * $pin_pitch_y}]
set east_last [expr {$east_end - $pin_pitch_y}]
if {$east_first < $channel_b_y0 || $east_last > $channel_b_y1} {
  fail [format "demodulator pin centres %.2f to %.2f um run past %.2f to %.2f um" \
    $east_first $east_last $channel_b_y0 $channel_b_y1]
}

# Test, clock, reset and AXI pins along the south edge of the east column
set south_x0 [expr {ceil(($strip_x1 + $branch_halo + 20.0) / $site_width) * $site_width}]
set south [ports_matching {scan_en test_mode scan_in* scan_out* clk rst_n aclk aresetn axi_aw* axi_w* axi_b* axi_ar* axi_r* irq}]
set south_end [place_pin_row $south Metal4 S $south_x0 $pin_pitch_x]
if {$south_end > $core_x1} {
  fail "south pins run past the east edge"
}
check_ports_placed

# --------------------------------------------------------------------------
# Notes
# --------------------------------------------------------------------------

foreach index {0 1 2 3} {
  lappend floorplan_notes [format "%-28s %s at %.2f %.2f" u_branch$index \
    [$branch($index) getOrient] $strip_x0 [lindex $strip_y $index]]
}
lappend floorplan_notes [format "%-28s %.2f x %.2f" branch_um $branch_width $branch_height]
lappend floorplan_notes [format "%-28s %.0f" top_area_um2 $top_area]
lappend floorplan_notes [format "%-28s %.0f" area_left_um2 [area_left $die_height]]
lappend floorplan_notes [format "%-28s %.1f" top_utilization_pct [expr {100 * $top_area / [area_left $die_height]}]]
lappend floorplan_notes [format "%-28s %.2f" west_column_um [expr {$strip_x0 - $core_x0}]]
lappend floorplan_notes [format "%-28s %s" row_channels_um [lmap rows $channels {format %.2f [expr {$rows * $row_height}]}]]
lappend floorplan_notes [format "%-28s %.2f" band_um $band]
lappend floorplan_notes [format "%-28s %.2f" east_column_um [expr {$core_x1 - $strip_x1}]]
lappend floorplan_notes [format "%-28s %.2f" keep_out_um $keep_out]
lappend floorplan_notes [format "%-28s A %.2f to %.2f, B %.2f to %.2f" map_channels_y_um \
  $channel_a_y0 $channel_a_y1 $channel_b_y0 $channel_b_y1]
lappend floorplan_notes [format "%-28s %.2f" map_pair_gap_um [expr {$pair_b - $pair_a - $pair_height}]]
lappend floorplan_notes [format "%-28s %.2f to %.2f" east_pins_y_um $east_first $east_last]
lappend floorplan_notes [format "%-28s %s" west_pins_y_um $west_rows]
lappend floorplan_notes [format "%-28s %.2f to %.2f" south_pins_x_um $south_x0 [expr {$south_end - $pin_pitch_x}]]
lappend floorplan_notes [format "%-28s stack %.2f, width %.2f, area %.2f" height_limits_um \
  $height_stack $height_width $height_area]

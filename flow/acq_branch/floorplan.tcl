# ==========================================================================
# floorplan.tcl  Branch outline, memories and pin cluster
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set utilization   0.52

# The branch's shape follows from the top. Across the top: two branches, the
# row channel, the east region (a map macro, its halo and the corridor) and
# the margins. Up the top: two branches, the spine and the margins. A 2:1 top
# then needs branch width = 2 * branch height - width_offset. Rows are added
# until the core holds the area at the target utilization.
set map_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth] / double($dbu)}]
set across [expr {$row_channel + $map_width + $map_halo + $corridor + 2 * $margin_x}]
set width_offset [expr {($across - 2 * $spine - 4 * $margin_y) / 2}]
set needed_core [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set rows 1
while {1} {
  set die_height [expr {$rows * $row_height + 2 * $margin_y}]
  set die_width [expr {round((2 * $die_height - $width_offset) / $site_width) * $site_width}]
  set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
  if {$core_area >= $needed_core} {
    break
  }
  incr rows
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_level_tracks

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]

# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------

# Power store halves face each other across the read channel at the west end.
# The macros' pins are on their bottom edge in R0, so PS0 is mirrored.
set power_store_0 [find_macro RM_IHPSG13_1P_512x64* u_ps0]
set power_store_1 [find_macro RM_IHPSG13_1P_512x64* u_ps1]
set working_store [find_macro RM_IHPSG13_1P_512x32* u_work]

set macro_height  [expr {[[$power_store_0 getMaster] getHeight] / double($dbu)}]
set min_channel   120.0
set ps1_y [expr {$core_y0 + ceil(($macro_height + $min_channel) / $row_height) * $row_height}]

place_macro_at $power_store_0 $core_x0 $core_y0 MX
place_macro_at $power_store_1 $core_x0 $ps1_y   R0

# Working store at the east end of the south edge, pins up
set work_width [expr {[[$working_store getMaster] getWidth] / double($dbu)}]
place_macro_at $working_store [expr {$core_x1 - $work_width}] $core_y0 MX

foreach {inst edge} [list $power_store_0 N $power_store_1 S $working_store N] {
  if {[pin_edge $inst] ne $edge} {
    fail "[$inst getName] has its pins on edge [pin_edge $inst], expected $edge"
  }
}
set channel [expr {$ps1_y - $core_y0 - $macro_height}]
if {$channel < $min_channel} {
  fail "power store channel is $channel um"
}
if {$ps1_y + $macro_height > $core_y1} {
  fail "the power store pair does not fit the core height"
}

# --------------------------------------------------------------------------
# Blockages
# --------------------------------------------------------------------------

# Hard halos keep pin access free. The channel is held at 50% so that the
# general logic stays out and room is left for read registers, the SRAM hold
# delays and ties.
set halo 10.0
foreach inst [list $power_store_0 $power_store_1 $working_store] {
  halo_blockage $inst $halo
}

set ps_width [expr {[[$power_store_0 getMaster] getWidth] / double($dbu)}]
create_blockage -region [list $core_x0 [expr {$core_y0 + $macro_height + $halo}] \
  [expr {$core_x0 + $ps_width}] [expr {$ps1_y - $halo}]] -max_density 50

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# One cluster at the east end of the north edge, groups listed east to west.
# Every orientation at the top brings this end to the centre of the spine.
set pin_groups {
  psum     {sweep_start psum_valid psum_data*}
  disc     {disc_valid disc_phase* disc_freq*}
  samples  {smp_valid smp_i* smp_q* nco_load nco_freq* nco_corr*}
  clock    {clk rst_n}
  config   {cfg_valid cfg_addr* cfg_data* acq_start acq_stop}
  test     {scan_en test_mode scan_in* scan_out*}
}
set pin_pitch  1.92
set group_gap  9.6
set corner_gap 19.2

set placed {}
set x [expr {floor(($die_width - $corner_gap) / $site_width) * $site_width}]
set cluster_east $x
foreach {group patterns} $pin_groups {
  set names [ports_matching $patterns $placed]
  lappend placed {*}$names
  set x [place_pin_row $names Metal4 N $x -$pin_pitch]
  lappend floorplan_notes [format "%-28s %d" pins_$group [llength $names]]
  set x [expr {$x - $group_gap}]
}
set cluster_west [expr {$x + $group_gap + $pin_pitch}]
check_ports_placed

lappend floorplan_notes [format "%-28s %.2f" width_offset_um $width_offset]
lappend floorplan_notes [format "%-28s %.2f" power_store_channel_um $channel]
lappend floorplan_notes [format "%-28s %.2f to %.2f" pin_cluster_x_um $cluster_west $cluster_east]

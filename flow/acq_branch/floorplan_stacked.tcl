# ==========================================================================
# floorplan_stacked.tcl  Branch strip: outline, memories and pin rows
# ==========================================================================

# The stacked outline (specification, section 8.1): the branch is a long
# strip, samples entering on its west edge and every other pin leaving on
# its east edge, with the data flow running west to east: front end, FFT
# with its working store, power stage, the power store pair and the sweep
# lanes next to the east pins.

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set utilization 0.52

# The strip's perimeter is 40% longer than the two-row branch's, so its
# core margins are about halved (one row and ten sites) to keep 52% within
# the branch's area goal. 126 rows stack four strips with their channels in
# the top's core; the length follows from the area.
set margin_x    4.8
set margin_y    3.78
set strip_rows  126
set needed_core [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set core_height [expr {$strip_rows * $row_height}]
set core_width  [expr {ceil($needed_core / $core_height / $site_width - 1e-6) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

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

# The power store halves face each other at the east end across the widest
# channel that the strip's rows allow (PS0 at the south edge, mirrored so
# that its pins face north; PS1 on the highest row that holds it). The
# channel's east mouth opens onto the sweep lanes and the east pins, which
# take the lane strip east of the pair.
set power_store_0 [find_macro RM_IHPSG13_1P_512x64* u_ps0]
set power_store_1 [find_macro RM_IHPSG13_1P_512x64* u_ps1]
set working_store [find_macro RM_IHPSG13_1P_512x32* u_work]

set macro_height [expr {[[$power_store_0 getMaster] getHeight] / double($dbu)}]
set ps_width     [expr {[[$power_store_0 getMaster] getWidth] / double($dbu)}]
set work_width   [expr {[[$working_store getMaster] getWidth] / double($dbu)}]
set lane_strip   160.0
set min_channel  90.0
set halo         10.0

set ps_x  [expr {round(($core_x1 - $lane_strip - $ps_width) / $site_width) * $site_width}]
set ps1_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $macro_height) / $row_height) * $row_height}]
place_macro_at $power_store_0 $ps_x $core_y0 MX
place_macro_at $power_store_1 $ps_x $ps1_y   R0

# The working store sits at the south edge west of the pair, pins up, with
# the FFT above it and the power stage between the FFT and the channel's
# west mouth. The gap between the working store and PS0 is wider than one
# TopMetal1 strap pitch (75.6 um), so that the rails in it reach a strap.
set work_gap 84.0
set work_x [expr {round(($ps_x - $work_gap - $work_width) / $site_width) * $site_width}]
place_macro_at $working_store $work_x $core_y0 MX

foreach {inst edge} [list $power_store_0 N $power_store_1 S $working_store N] {
  if {[pin_edge $inst] ne $edge} {
    fail "[$inst getName] has its pins on edge [pin_edge $inst], expected $edge"
  }
}
set channel [expr {$ps1_y - $core_y0 - $macro_height}]
if {$channel < $min_channel} {
  fail "power store channel is $channel um, under $min_channel um"
}
if {$ps1_y + $macro_height > $core_y1} {
  fail "the power store pair does not fit the strip's height"
}

# --------------------------------------------------------------------------
# Blockages
# --------------------------------------------------------------------------

# Hard halos keep pin access free. The channel is held at 50% for the read
# registers, the SRAM hold delays and ties.
foreach inst [list $power_store_0 $power_store_1 $working_store] {
  halo_blockage $inst $halo
}
create_blockage -region [list $ps_x [expr {$core_y0 + $macro_height + $halo}] \
  [expr {$ps_x + $ps_width}] [expr {$ps1_y - $halo}]] -max_density 50

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Sample pins in one row at the middle of the west edge, facing the top's
# sample pipe. Every other pin in one row at the north end of the east edge
# (R0 view), groups listed north to south, so that at the top the four
# strips' rows cluster towards the middle of the band (u_branch0 and
# u_branch1 in R0, u_branch2 and u_branch3 in MX).
set pin_pitch  1.26
set group_gap  3.78
set corner_gap 7.56

set west [ports_matching {smp_valid smp_i* smp_q*}]
set start [expr {round((($core_y0 + $core_y1) / 2 - ([llength $west] - 1) * $pin_pitch / 2) / 0.42) * 0.42}]
set west_end [place_pin_row $west Metal3 W $start $pin_pitch]
lappend floorplan_notes [format "%-28s %d" pins_west [llength $west]]

set east_groups {
  psum     {sweep_start psum_valid psum_data*}
  disc     {disc_valid disc_phase* disc_freq*}
  nco      {nco_load nco_freq* nco_corr*}
  clock    {clk rst_n}
  config   {cfg_valid cfg_addr* cfg_data* acq_start acq_stop}
  test     {scan_en test_mode scan_in* scan_out*}
}
set placed $west
set y [expr {floor(($die_height - $corner_gap) / 0.42) * 0.42}]
set east_north $y
foreach {group patterns} $east_groups {
  set names [ports_matching $patterns $placed]
  lappend placed {*}$names
  set y [place_pin_row $names Metal3 E $y -$pin_pitch]
  lappend floorplan_notes [format "%-28s %d" pins_$group [llength $names]]
  set y [expr {$y - $group_gap}]
}
set east_south [expr {$y + $group_gap + $pin_pitch}]
if {$east_south < $corner_gap} {
  fail "the east pin row runs past the strip's south corner"
}
check_ports_placed

lappend floorplan_notes [format "%-28s %.2f" power_store_channel_um $channel]
lappend floorplan_notes [format "%-28s %.2f" lane_strip_um [expr {$core_x1 - $ps_x - $ps_width}]]
lappend floorplan_notes [format "%-28s %.2f to %.2f" pins_east_y_um $east_south $east_north]
lappend floorplan_notes [format "%-28s %.2f to %.2f" pins_west_y_um $start [expr {$west_end - $pin_pitch}]]

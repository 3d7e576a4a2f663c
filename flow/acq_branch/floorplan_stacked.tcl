# ==========================================================================
# floorplan_stacked.tcl  Branch strip: outline, memories and pin rows
# ==========================================================================

# The stacked outline (specification, section 8.1): the branch is a long
# strip, samples entering on its west edge and every other pin leaving on
# its east edge, with the data flow running west to east: front end, FFT
# with its working store, power stage, then the power stores with the sweep
# lanes above them next to the east pins.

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

# The power store halves lie end to end along the south edge at the east
# end, mirrored so that their pins face north into the full height of rows
# above them, where the power stage, the read registers and the sweep lanes
# sit next to the east pins. Face to face across the 92 um that 126 rows
# allow, their read and write nets overflowed the channel at global route.
set power_store_0 [find_macro RM_IHPSG13_1P_512x64* u_ps0]
set power_store_1 [find_macro RM_IHPSG13_1P_512x64* u_ps1]
set working_store [find_macro RM_IHPSG13_1P_512x32* u_work]

set macro_height [expr {[[$power_store_0 getMaster] getHeight] / double($dbu)}]
set ps_width     [expr {[[$power_store_0 getMaster] getWidth] / double($dbu)}]
set work_width   [expr {[[$working_store getMaster] getWidth] / double($dbu)}]
set halo         10.0

set ps1_x [expr {floor(($core_x1 - $ps_width) / $site_width) * $site_width}]
set ps0_x [expr {$ps1_x - $ps_width}]
place_macro_at $power_store_0 $ps0_x $core_y0 MX
place_macro_at $power_store_1 $ps1_x $core_y0 MX

# The working store sits at the south edge west of the pair, pins up, with
# the FFT above it. The gap to PS0 is wider than one TopMetal1 strap pitch
# (75.6 um), so that the rails in it reach a strap.
set work_gap 84.0
set work_x [expr {round(($ps0_x - $work_gap - $work_width) / $site_width) * $site_width}]
place_macro_at $working_store $work_x $core_y0 MX

foreach inst [list $power_store_0 $power_store_1 $working_store] {
  if {[pin_edge $inst] ne "N"} {
    fail "[$inst getName] has its pins on edge [pin_edge $inst], expected N"
  }
}
set open_height [expr {$core_y1 - $core_y0 - $macro_height - $halo}]

# --------------------------------------------------------------------------
# Blockages
# --------------------------------------------------------------------------

# Hard halos keep pin access free
foreach inst [list $power_store_0 $power_store_1 $working_store] {
  halo_blockage $inst $halo
}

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

lappend floorplan_notes [format "%-28s %.2f to %.2f" power_stores_x_um $ps0_x [expr {$ps1_x + $ps_width}]]
lappend floorplan_notes [format "%-28s %.2f" working_store_x_um $work_x]
lappend floorplan_notes [format "%-28s %.2f" rows_above_power_stores_um $open_height]
lappend floorplan_notes [format "%-28s %.2f to %.2f" pins_east_y_um $east_south $east_north]
lappend floorplan_notes [format "%-28s %.2f to %.2f" pins_west_y_um $start [expr {$west_end - $pin_pitch}]]

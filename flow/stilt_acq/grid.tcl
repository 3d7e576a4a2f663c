# ==========================================================================
# grid.tcl  Top grid up to TopMetal2
# ==========================================================================

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Rails reach TopMetal1 by via stacks, and TopMetal2 straps carry the supply
# pins. The keep-out has no rows, so no rails or stacks below TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 75.60 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------------

# The core's TopMetal2 straps cross each branch and drop onto its TopMetal1
# supply pins. Stacked, the core's TopMetal1 straps run up to the strips'
# edges, so that their stubs in the row channels keep the rails there on
# the grid.
set branch_grid_halo {5 5 5 5}
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "stacked"} {
  set branch_grid_halo {5 0 5 0}
}
define_pdn_grid -name branch -macro -cells acq_branch -voltage_domains CORE -halo $branch_grid_halo
add_pdn_connect -grid branch -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Map macros
# --------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -grid_over_boundary \
  -voltage_domains CORE -halo {2 2 2 2}
# SRAM_STRAP_PITCH widens the straps' spacing for trials over the stacked
# top's map column (runs/stilt_acq_stacked.rst, section 12)
set sram_strap_pitch 24.0
if {[info exists ::env(SRAM_STRAP_PITCH)]} {
  set sram_strap_pitch $::env(SRAM_STRAP_PITCH)
}
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch $sram_strap_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# Row channels (stacked outline)
# --------------------------------------------------------------------------

# The row channels between the strips run across the TopMetal1 straps, so
# each channel's stubs of those straps reach the supply only through a
# TopMetal2 strap along the channel
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "stacked"} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_y0 [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
  set strips {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "acq_branch"} {
      set box [$inst getBBox]
      lappend strips [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set strips [lsort -real -index 0 $strips]
  foreach lower [lrange $strips 0 end-1] upper [lrange $strips 1 end] {
    set centre [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
    add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -number_of_straps 1 \
      -pitch 75.60 -offset [expr {$centre - 2.0 - $core_y0}]
  }
}

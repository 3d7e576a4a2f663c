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
# supply pins
define_pdn_grid -name branch -macro -cells acq_branch -voltage_domains CORE -halo {5 5 5 5}
add_pdn_connect -grid branch -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Map macros
# --------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -grid_over_boundary \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ==========================================================================
# grid.tcl  Branch grid on Metal5 and TopMetal1
# ==========================================================================

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Rails reach TopMetal1 by via stacks. Metal5 runs parallel to the rails and
# is left to signals outside the macros, since the sweep read path needs it.
# TopMetal1 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# Metal5 straps cross each macro to reach its upright Metal4 supply pins
# (VDD!, VDDARRAY!, VSS!), including the short VDD! pins at the pin edge.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -grid_over_boundary \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

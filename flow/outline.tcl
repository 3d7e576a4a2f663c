# ==========================================================================
# outline.tcl  Top layout dimensions shared by both levels
# ==========================================================================

# Both levels inset their core by these margins
set margin_x      9.6
set margin_y      7.56

# Top rows: branches side by side with a plain channel, a spine between rows
set row_channel   39.84
set spine         240.0

# East region: a map macro with its halo, and the corridor west of it. At
# the outline goal (a 147.42 um spine and a 114.52 um corridor) global
# routing did not converge (runs/stilt_acq_outline.rst), so the routed
# outline keeps these.
set map_halo      10.0
set corridor      300.0

# ==========================================================================
# outline.tcl  Top layout dimensions shared by both levels
# ==========================================================================

# Both levels inset their core by these margins
set margin_x      9.6
set margin_y      7.56

# Top rows: branches side by side with a plain channel, a spine between rows
set row_channel   39.84
set spine         147.42

# East region: a map macro with its halo, and the corridor west of it. The
# spine and the corridor give the 2:1 die of 529 rows that the outline goal
# allows (4,029.48 x 2,014.74 um).
set map_halo      10.0
set corridor      114.52

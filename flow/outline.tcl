# ==========================================================================
# outline.tcl  Top layout dimensions shared by both levels
# ==========================================================================

# The outline of both levels: two_row, the branches in two rows (release
# 1.2), or stacked, four long branch strips stacked from the south with one
# top column east of them (specification, section 8.1). Both levels read it.
set outline two_row
if {[info exists ::env(OUTLINE)]} {
  set outline $::env(OUTLINE)
}
if {$outline ni {two_row stacked}} {
  fail "OUTLINE is two_row or stacked, not $outline"
}

# Both levels inset their core by these margins
set margin_x      9.6
set margin_y      7.56

# Top rows: branches side by side with a plain channel, a spine between rows
set row_channel   39.84
set spine         240.0

# East region: a map macro with its halo, and the corridor west of it
set map_halo      10.0
set corridor      300.0

# The top is built at the routed outline unless TOP_OUTLINE is goal. The
# goal's 147.42 um spine and 114.52 um corridor give the 2:1 die of 529 rows
# that the outline goal allows. Global routing has not converged there
# (runs/stilt_acq_outline.rst), so the routed outline keeps the wider
# spine and corridor. Only the top's stages see TOP_OUTLINE, so the
# two-row branch's shape always follows the routed outline.
set top_outline routed
if {[info exists ::env(TOP_OUTLINE)] && $level eq "stilt_acq"} {
  set top_outline $::env(TOP_OUTLINE)
}
if {$top_outline eq "goal"} {
  set spine       147.42
  set corridor    114.52
}

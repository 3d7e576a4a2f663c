.. ===========================================================================
.. stilt_acq_outline.rst  Top floorplans at the outline goal
.. ===========================================================================

==============================================
Run record: top floorplans at the outline goal
==============================================

1 Goal and outline
==================

The locked limits hold the top's die to at most 8,125,000 um2. The
specification's floorplan section derives it from the top's own cells,
scan growth and map macros (1,040,044 um2) at 50% of the area left to the
top, which gives a 2:1 die of about 4,023 x 2,012 um plus one row. The
floorplan script reaches it with a 147.42 um spine and a 114.52 um corridor
west of the map column: 529 rows, a die of 4,029.60 x 2,014.74 um
(8,118,596 um2) and 49.4% of the area left to the top (2,103,749 um2),
with the keep-out at 503.7 um. The floorplan check passed on it (outline,
die area, utilization, keep-out, pin sides, macro orientation, channels,
west pins).

Both attempts below were built in a scratch folder with the flow's own
scripts at six threads, on the routed branch's timing views and the branch
abstract open on TopMetal1 between its supply straps. The branch abstract
obstructs Metal1 to Metal5 whole. Test pins sit under the row channel
between ``u_branch2`` and ``u_branch3``, and the west pins at a 1.26 um
pitch fit the spine between the branch halos (y 938.66 to 1,076.08 um).

2 Attempt 1: street between the map pairs closed
================================================

The gap between the map pairs stayed a routing street without cells, as
in the first routed top. Placement gave setup -1.187 ns at the slow corner
(ideal clocks, scaled RC, 5% OCV), on ``u_map.cand`` to ``u_map.pair``.
The map's candidate logic, which reads both pairs, was spread between the
two read channels, the corridor and the spine, and its nets ran through
buffers loaded with 0.13 to 0.25 pF::

    place9496/X (sg13g2_buf_8)     0.211 pF
    place9121/X (sg13g2_buf_8)     0.207 pF
    _23870_/Y (sg13g2_nand4_1)     0.959 ns
    u_map.pair[20]_reg/D           slack -1.187

Global placement put 690 nets across the worst spine cut and 801 across
the worst corridor cut (budgets 325 and 400). Global route was stopped in
its overflow-removal iterations once the clock tree of this run was found
to carry repeaters on its trunk nets (section 4).

3 Attempt 2: street open at 40% density
=======================================

The gap between the pairs was opened to cells at 40% density, so that the
candidate logic sits between the pairs. Placement then met setup with
+0.260 ns. After repair and legalization the floorplan check counted
771 nets across the spine (at x 1,560 um, the branch pin clusters) and
936 across the corridor (at y 1,109 um), against 325 and 400.

=============================== ========== ==========
figure                          attempt 1  attempt 2
=============================== ========== ==========
placed setup, slow (ns)         -1.187     +0.260
spine crossings (budget 325)    690        771
corridor crossings (budget 400) 801        936
clock tree setup, slow (ns)     --         -3.247
global route                    stopped    stopped
=============================== ========== ==========

Global route ran 45 minutes in overflow-removal iterations (95 of them)
without converging, and was stopped. Derated resources over the whole die
were Metal2 148,567, Metal3 345,602, Metal4 425,962, Metal5 588,197 and
TopMetal1 56,282 tracks.

At the clock tree the register clock arrivals at the slow corner spread
from 3.67 to 5.71 ns (4.9 ns mean in the westmost 500 um of the spine,
where the sample pipe lies), against 3.32 to 4.57 ns in the first routed
top. Hold repair then put 2,834 delay cells on paths from ``aclk``
registers (``req_toggle``) into ``u_track`` and ``u_peak``, and setup fell
to -3.247 ns.

4 Clock tree findings
=====================

The first clock tree of attempt 1 added repeaters on every clock net whose
driver stood more than 250 um from its loads' centre, trunks included, and
the ``aclk`` balance then needed 40 buffers. Repeaters now go on leaf nets
only. Leaving out the repeaters and the moves of the clock gates changed
the tree's setup by less than 0.1 ns (-3.154 and -3.224 ns against
-3.247 ns), so the spread of arrivals comes from the placement in the
narrow spine, not from those steps.

5 Placement regions
===================

Fences for the register file, the track loop, the adder tree, the sample
pipe and the branch-port cones in the spine, with the AXI logic, the map
and the peak check in their parts of the east region, stopped the global
placer with GPL-0304 (divergence at the first iteration): it counts every
fixed macro of the die into each region's free area (utilization -4.1%
in the spine region). Seeding each unit's cells in its region and moving
strays back after placement raised the crossings to 854 and 1,215
(seeding alone) or 1,257 and 2,974 (moving strays back), so the regions
are not imposed. The place stage reports each unit's share inside its
region beside the crossing counts.

6 Outcome
=========

Neither floorplan at the goal reached a global route without overflow in
this session, and a third was not tried. The routed top therefore keeps
the first routed top's outline (a 240 um spine and a 300 um corridor),
and ``die_area_um2`` stands in signoff/pending with its figure. The counts
show that the crossings, not the area, limit the outline, as the review
of the amended floorplan found (O1, O2): the branch pin clusters meet at
the centre of the spine, where the four branches' partial sums, loop
values and configuration cross, and the map column's traffic with the
peak check and the spine crosses the corridor.

Not run: detailed routing, sign-off and flat timing at the goal outline.

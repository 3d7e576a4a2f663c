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

The first two attempts below were built in a scratch folder with the
flow's own scripts at six threads, the third by make with
``TOP_OUTLINE=goal``, all on the routed branch's timing views and the
branch abstract open on TopMetal1 between its supply straps. The branch abstract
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
placer with GPL-0304 (divergence at the first iteration), with
utilization -4.1% in the spine region. Section 6 gives the cause. Seeding each unit's cells in its region and moving
strays back after placement raised the crossings to 854 and 1,215
(seeding alone) or 1,257 and 2,974 (moving strays back), so the regions
are not imposed. The place stage reports each unit's share inside its
region beside the crossing counts.

6 Attempt 3: units gathered at a higher density
===============================================

At the goal outline the top's cells fill most of the area that the
floorplan leaves free. With the gap between the map pairs at 40% and the
corridor at 50%, the global placer of attempt 2 read 54.5% of the free
area against its target density of 0.60, where the routed outline reads
36.6%. It therefore spread every unit almost evenly over all free area.
Map logic lay in the spine and north and south of the map column, and the
loop filter and the adder tree lay across the centre of the spine.

``TOP_OUTLINE=goal`` builds the top at the goal outline. There the top
places at a target density of 0.85, and the gap between the pairs and the
corridor have no partial blockage, which leaves 1.20 mm2 of free area
against 1.03 mm2. The read channels keep their 50% cap. The cells then
fill 46.4% of the free area, 55% of the target, against 61% at the routed
outline, and the units gathered at their connections. 85% of the map's
cells lie in the map column (36% in attempt 2), the peak check fills the
gap between the pairs, and the area north and south of the map column
stays empty. The floorplan check passed on everything but the crossings::

    [INFO GPL-0019] Utilization:                    46.442 %
    FIGURES place      setup 0.568 ns  tns 0.000 ns  hold -0.479 ns
    FAIL crossings          spine 530 at x 3110 um, corridor 998 at y 829 um (budgets 325, 400)
    FIGURES cts        setup -0.540 ns  tns -18.709 ns  hold 0.065 ns

Hold repair at the clock tree inserted 854 buffers, against 2,834 in
attempt 2. Global route did not converge. Its overflow fell from 9,087 to
5,620 in 19 iterations and did not fall below that in the next 20, so the
stage was stopped in its 39th iteration::

    === Overflow Iteration 2 - TotalOverflow 9087 - OverflowIter 100 ...
    === Overflow Iteration 19 - TotalOverflow 5620 - OverflowIter 100 ...
    === Overflow Iteration 39 - TotalOverflow 7813 - OverflowIter 100 ...

A second global route of the same clock-tree database, in a scratch
session without the branch edge diodes, reached 5,623 at iteration 19 and
wrote its congestion report there. stilt_acq_goal_congestion.png draws
that report over the placed cells (pale blue) and the macros (grey), with
overflow per gcell of 1 to 2 in yellow, 3 to 5 in orange, 6 to 10 in red
and more in dark red. 89% of the overflow is on north-south wires. It
lies where the map macros leave only TopMetal1 for them:

====================================================== ========
place                                                  overflow
====================================================== ========
over bank 2, level with the spine's mouth              2,712
over bank 1                                            1,217
over ``u_branch3``, mostly its north-east corner       846
corridor, mostly where the spine opens into it         728
spine                                                  118
====================================================== ========

Over banks 1 and 2 the congested gcells carry mostly the map's own nets
and the peak check's, between the gap and the two read channels. At the
spine's mouth they carry the map's and the register file's.

The flow's corridor count takes the worst line over the whole map column,
which lies where wires run on every layer (bank 2's pin edge in attempt 2,
the gap between the pairs here). Counted at mid-height of each map macro,
where the corridor and TopMetal1 over the macro give about 560 tracks
after derating, the nets were:

================================== ======= ======= ======= =======
nets across the map column         bank 0  bank 1  bank 2  bank 3
================================== ======= ======= ======= =======
attempt 2, placed again here      376     503     596     505
attempt 3                          191     490     555     103
================================== ======= ======= ======= =======

The table compares the three attempts:

=============================== ========== ========== ==========
figure                          attempt 1  attempt 2  attempt 3
=============================== ========== ========== ==========
target density                  0.60       0.60       0.85
free area used (GPL-0019)       --         54.5%      46.4%
placed setup, slow (ns)         -1.187     +0.260     +0.568
spine crossings (budget 325)    690        771        530
corridor crossings (budget 400) 801        936        998
clock tree setup, slow (ns)     --         -3.247     -0.540
global route overflow           stopped    stopped    5,620 best,
                                                      stopped
=============================== ========== ========== ==========

Lifting the read channels' cap as well moved the map's lanes into the
channels in a scratch placement. Routed globally without clock trees,
that placement reached 2,877 at iteration 20 against 3,277 for this run's
placement, so it was not taken. The channels stay at 50% for their read registers, hold
delays and ties.

Fences were tried again before this run and failed. The cause of
GPL-0304 is the region's free area: the global placer counts the blocked
sites of every placement blockage in the core (the keep-out, the halos and
the partial blockages at their blocked share) against each region, which
leaves the spine region less than nothing. With the blockages lifted
during global placement, fences for the spine, the map column with its
macros and the box below the keep-out placed, but the unit labels of
flow/stilt_acq/regions.tcl split pipelines at their registers. 1,346 nets
then crossed the spine's mouth, and setup after placement was -10.3 ns on
the ``nco_freq`` registers. The timing-driven mode stopped inside the
fences with RSZ-2008.

The run is rebuilt by::

    make groute LEVEL=stilt_acq TOP_OUTLINE=goal FLOW_THREADS=6 ROUTE_THREADS=6

flow/outline.tcl, flow/place.tcl and flow/route.tcl are inputs of the
branch's stages too, so in a build folder where the branch is up to date
this command runs the branch's flow once more on its unchanged settings.
The run here kept the routed branch's views by adding ``-o`` for
build/acq_branch/views/acq_branch.lef and its three Liberty views. With
``TOP_OUTLINE`` at its default, the top's floorplan report, crossing
report and placed slack are the same as those of the release build.

Not run at the goal outline: the repair and incremental routes of the
global-route stage, antenna repair, detailed routing, sign-off and flat
timing. The stage writes its congestion report only after its last
iteration, so the picture comes from the scratch session above.

7 Outcome
=========

None of the three floorplans at the goal reached a global route without
overflow. The routed top therefore keeps the first routed top's outline (a
240 um spine and a 300 um corridor), and ``die_area_um2`` stands in
signoff/pending with its figure. The first two attempts pointed at the
crossings of the spine. In the third the units gathered, and only 2% of
the overflow lies in the spine. The rest lies on the north-south wires
past the map macros, which at the goal have a 114.52 um corridor and
TopMetal1 over the macros.
At a 2:1 die of the goal's area the spine and the corridor cannot both
grow, so a routable top at this area needs a map column that passes fewer
wires north and south, not a better placement.

Three rearranged map columns followed, with their own run record
(rearranged map column at the outline goal), and none routed either.
``TOP_OUTLINE=goal`` now builds the first of them, and the crossing
report counts the spine's mouth, the map channels and the corridor at
each map macro's mid-height, so the commands above no longer rebuild
attempt 3 or its crossing figures.

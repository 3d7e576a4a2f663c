.. ===========================================================================
.. stilt_acq_map_column.rst  Map column rearranged at the outline goal
.. ===========================================================================

=====================================================
Run record: rearranged map column at the outline goal
=====================================================

1 Starting point
================

Release 1.2 signs off ``acq_branch`` and misses only the top's die area
(8,898,293 um2 against 8,125,000 um2). Three floorplans at the goal die
(4,029.60 x 2,014.74 um) failed at global route, 89% of the overflow on
north-south wires over the map macros (run record: top floorplans at the
outline goal). The floorplan section of the specification was amended with
a rearranged map column, and this record gives the three arrangements that
were built from it and from the data flow. None reached a global route
without overflow, so release 1.2 stays the layout of record.

All runs use the routed branch's views of the development build, eight
or six threads, and the flow's own scripts. Crossings are counted after
global placement (flow/crossings.tcl) at the spine's mouth (budget 325),
into each map channel (355) and across the corridor and each map macro at
its mid-height (400). Setup is the flow's figure (slow corner, scaled RC,
5% OCV), before the tree with ideal clocks. On the placed database of the
routed outline (release 1.2's scripts and RTL, rebuilt) the floorplan
check fails those counts::

    FAIL crossings  mouth 442, channel_0 215, channel_1 180, bank_0 334,
                    bank_1 496, bank_2 537, bank_3 436 (budgets mouth 325,
                    channels 355, banks 400)

2 Map clock gates split per pair (tried, not in the design)
===========================================================

Every run below except the last of arrangement 1 was built with a change
to ``map_ctrl`` that review finding M3 asks for: one pipe gate and one
tree gate for each pair, each opened by its own pair's valid bits, a gate
of its own for the best stage between the pairs, and each pair selecting
its own half-word for each reader in its channel, with the selected nets
kept through synthesis, so that one 32-bit word a reader leaves each pair.
The function and latency at every port were unchanged: the locked
testbench ran 12 of 12 runs without a failure on it in 32.5 s, and the
review's lockstep simulation of the old and new ``map_ctrl`` (600,000
cycles each at L = 2, 4 and 8, with reads and resets in mid-traffic) found
no mismatch with ``test_mode`` low. Separate gated clocks keep synthesis
from merging registers of the two pairs: 142 more flops and about
10,300 um2 (top area 1,050,025 um2, 49.9% of the area left to the top at
the goal die).

At the goal it cut the corridor's load: the same floorplan scripts
(variant g below) placed 383 and 430 nets across banks 1 and 2 with it
and 520 and 594 without it. At the routed outline of release 1.2, a build
with it (development folder, branch of release 1.2) routed with the flow's
setup at -0.152 ns after the ECO (+0.122 ns in release 1.2), and its
sign-off run passed setup but failed the port skew limit on ``clk``::

    fail port_skew/func/slow_1p08V_125C/clk: 0.72093 ns (at most 0.5),
      dmd_bin[6]_reg/CLK at 3.372, mean 2.651; 35 of 225 port registers over

The demodulator registers' clock there passes seven delay buffers of the
tree builder's balancing, two repeaters and a cloned gate. The sign-off
run was stopped in DRC, and its LVS group found no sign-off of the branch
in that folder. Since the routed outline stays the layout of record, the
change is not in the design, and the runs that used it are not rebuilt
by the committed scripts.

3 Arrangement 1: channel B level with the spine
===============================================

The floorplan section's candidate. Pair A (banks 0 and 1) sits over the
120 um AXI strip with channel A at y 329.86 to 470.06 um, a 65.70 um gap
follows, then bank 2, channel B at y 938.44 to 1,078.64 um (the spine runs
from 933.66 to 1,081.08 um) and bank 3, 221 um below the keep-out. The
demodulator pins leave from channel B's east end (centres 939.12 to
1,077.72 um). Each channel's density cap comes from the cells that it must
hold, scan flops at their scan area and a fifth added for growth: with
the split gates 66,859 and 74,160 um2 (pair B with the demodulator
registers), caps of 75% and 85%; on the released RTL 63,564 and
61,367 um2, caps of 70% each.

The variants below were judged at global placement and, from e on, at
global route. Variants a to g used the split gates of section 2, and g2
is g on the released RTL, which the scripts build:

- a: everything open, channel caps 90%;
- b: fences for each pair's cells in its channel;
- c: b, with fences for the register file and the peak check north of
  bank 3;
- d: the register file fenced in the spine;
- e: no cells north of bank 3, the corridor below channel B at 40%;
- f: e, with the row channel between the branches at 10% (caps 65%);
- g: f with the channel caps of the cells (75% and 85%);
- g2: g on the released RTL (caps 70%).

The table gives the nets across each cut after global placement, the
placed setup (ns) and the flow's global route after the clock tree.

======= ===== ========== ==================== ======= ===============================
variant mouth channels   banks 0 to 3         placed  global route
======= ===== ========== ==================== ======= ===============================
a       471   176, 228   122, 441, 514, 454   +0.198  not run
b       591   --         200, 582, 602, 595   --      not run
c       635   --         --, 573, 751, 910    --      not run
d       --    --         --                   stopped not run (RSZ-2008)
e       409   129, 205   323, 361, 397, 46    +0.046  86,859 at iteration 2, stopped
f       416   109, 214   367, 414, 408, 58    +0.444  7,869 at 2, 23,348 at 12,
                                                      stopped
g       431   153, 196   337, 383, 430, 50    +0.224  12,471 at 2, 1,613 at 19
                                                      (best), 8,884 at 33, stopped
g2      451   77, 195    230, 520, 594, 63    +0.236  12,559 at 2, 10,536 at 10
                                                      (best), 14,249 at 17, stopped
======= ===== ========== ==================== ======= ===============================

In variant a, pair B's pipeline lay north of bank 3 (175 of its 288 stage
registers) and the register file in a thin column along the whole
corridor. Fences (b to d) need the placement blockages lifted during
global placement (GPL-0304 otherwise, since the placer counts every
blockage against each region), and they made every count worse: the units
outside the fences then spread over the freed area. A fence in the spine
stopped the timing-driven placer twice with RSZ-2008 on different pins::

    [CRITICAL RSZ-2008] buffering pin _40157_/Y: wire step options empty

Closing the area north of bank 3 and holding the corridor (e) gathered
the map in its channels and kept bank 3 clear, but global placement then
filled the row channel between the branches, and 92% of the overflow lay
over the branches, where a cell in the row channel can reach the spine
only across a branch. The row channel at 10% (f) removed that.

Variant g placed with +0.224 ns and its clock tree gave -1.172 ns (hold
+0.034 ns); g2 placed with +0.236 ns and gave -0.500 ns (hold -0.166 ns). The flow's global route after the
tree oscillated without converging and was stopped::

    === Overflow Iteration 2 - TotalOverflow 12471 ...
    === Overflow Iteration 19 - TotalOverflow 1613 ...
    === Overflow Iteration 33 - TotalOverflow 8884 ...

A global route of g's placed database (no clock tree, three iterations)
left 1,361 overflow, 1,290 of it on upright wires over banks 0 to 2 and
none in the corridor (stilt_acq_map_column_congestion.png, drawn by
flow/congestion_picture.py from that report over the placed cells). The
overflow lies over the east halves of the macros: the wires there do not
detour 400 to 700 um west to the corridor but take TopMetal1 straight
over the macro. Variant f's placed database gave 1,233 in the same way.
Variant f's flow global route went from 7,869 at iteration 2 to 23,348
at 12 and was stopped.

At bank 2's mid-height 424 nets crossed in f. Traced to their registers,
they were the AXI read return from pair B (36), the neighbor reads into
the peak check (36), the AXI requests and the register file's read
selection (about 70), the running peak into the peak check (about 40),
pair A's candidates to its pair stage and the best stage (about 50), read
addresses (about 25) and pair A's lane sum (19). Over the macros' east
ends they were the read words' upper halves, whose pins lie at that end,
the addresses and pair A's tree. The clock trees of f and g gave -1.111
and -1.172 ns, on the track loop's gate enable and the slope lookup into
``best_mag``.

4 Arrangement 2: AXI pins under u_branch3
=========================================

The AXI logic talks to the register file in the spine, and its requests,
read returns and the register file's read selection were about 106 of
the 424 nets across bank 2 in arrangement 1. Arrangement 2 puts the AXI pins on the south edge under
``u_branch3`` (x 2,428.32 to 3,084.96 um, three pitches apart, so that
their wires run north on TopMetal1 between the branch's straps), drops the
AXI strip and places pair A at the core's south edge, with a 186.66 um
gap. Global placement gave mouth 517, channels 68 and 217, and 85, 253,
386 and 81 across the banks; placed setup +0.306 ns, clock tree -1.089 ns.
The placer put the AXI logic at the corridor's south end, the free sites
nearest its pins, so the AXI wires ran level under and over the branch.
Global route of the placed database left 3,986 overflow (1,972 on level
wires over the branches), and the flow's global route after the tree went
from 26,091 at iteration 2 to 7,433 at 4 and up to 25,467 at 18, and was
stopped. With the AXI logic and the peak check fenced in the spine, the
timing-driven placer stopped with RSZ-2008 again, and the wirelength-only
placer gave 1,511 nets across the mouth.

5 Arrangement 3: pair A alone south of channel B
================================================

Arrangement 2's pins, with everything but pair A kept out of the south of
the east region: the corridor and the gap at 10% except the corridor beside
channel A (40%), for pair A's spill. With the area north of bank 3 open,
the peak check and part of the spine's logic moved there: banks 0 to 2
fell to 57, 242 and 236 nets, but bank 3 rose to 514 and the mouth to
474, and a global route of the placed database left 4,836 overflow (1,630
over the map column, 2,766 over the branches). With the north also held
at 10%, the spine took the rest at 82% of the free area: mouth 533, banks
103, 292, 364 and 204, spine 647 at its worst line, and 10,148 overflow,
2,372 of it in the spine. Neither variant was carried to the clock tree.

6 Outcome
=========

The table gives each arrangement's best run.

========================== ====================== ================================== ======================================== ======
arrangement                mouth, worst bank      setup placed, tree (ns)            global route overflow                    status
========================== ====================== ================================== ======================================== ======
1, channel B at the spine  431, 430 (g)           +0.224, -1.172                     1,613 at best, not converging            failed
2, AXI under u_branch3     517, 386               +0.306, -1.089                     7,433 at best, not converging            failed
3, pair A alone south      474, 514 (north open)  +0.285 (north held), tree not run  4,836 and 10,148 (placed, 3 iterations)  failed
========================== ====================== ================================== ======================================== ======

No arrangement reached a global route without overflow at the goal, so
the routed outline of release 1.2 stays the layout of record and
``die_area_um2`` stays in signoff/pending. The spine's mouth carries 409
to 533 nets in every arrangement against its budget of 325: the
demodulator outputs (111), the lane sums (44), the AXI and register file
traffic and the peak check's links to the track loop need it whichever
side of the mouth those units stand. North to south, arrangement 1 comes
closest; what is left is the traffic between the two pairs and their
shared readers, over the macros' east ends where only TopMetal1 runs
upright. Moving a reader (AXI, peak check) to one side of the column moves
its wires to another cut rather than removing them.

``TOP_OUTLINE=goal`` builds arrangement 1 as variant g2. Arrangements 2
and 3 and the fences were built from scratch copies of the scripts and
are not in them.

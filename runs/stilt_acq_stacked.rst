.. ===========================================================================
.. stilt_acq_stacked.rst  Stacked branch strips at the outline goal
.. ===========================================================================

==========================================================
Run record: stacked branch strips at the outline goal
==========================================================

1 Starting point
================

Six two-row floorplans at the goal outline failed at global route (run
records: top floorplans at the outline goal, rearranged map column at the
outline goal). The specification's stacked outline (section 8.1) stacks
the four branches as strips of 2,895.36 x 483.84 um from the south, with a
35.04 um west column for the sample pipe and one east column of
1,064.64 um for the band (270.16 um), the map column and the AXI strip.
The top's die is 4,014.24 x 2,007.18 um (8,057,302 um2, 49.2% of the area
left to the top at the floorplan).

This record gives the three variants that were built, in order. Each was
judged at global route. Unless a line says otherwise the top ran on the
placed branch's abstract (``TOP_BRANCH_VIEWS=placed``), with seven flow
threads and eight route threads. Crossings are the flow's counts after
global placement (flow/crossings.tcl). Setup and hold are the flow's
figures (slow and fast corner, scaled RC, 5% OCV).

2 Variant 1: power stores face to face at the strip's east end
=================================================================

Commit e101e17. The plan's strip: PS0 (MX) at the south edge and PS1 (R0)
at the north edge at the east end, 92.16 um between their pin edges, a
160.16 um lane strip east of them, the working store 84 um west of PS0.
The top as in section 8.1, with the map pairs' gap open.

The strip's placement already showed the trouble. The placer's routability
estimate read 247 overflow against 48 for the two-row branch, and the
branch's global route dropped the clock rules and ran five rounds of 100
iterations without converging before it was stopped. A five-iteration
global route of its tree database, clock rules removed, left 7,656
overflow, 6,696 of it level, on Metal3 (5,161) and Metal5 (1,531), all
between x 1,800 and 2,700 um, at the working store and the power stores::

    y\x   1800  2000  2200  2400  2600
    400    112   391   317   177   108
    300    232   786   474   100    18
    200    333   779   438   104     4
    100    286   833   461   126    36
      0    154   545   458   246   138

The nets in those gcells were the power stores' write data, read data and
read registers (``ps_wr_data``, ``u_sweep.u_ps0.dout``,
``u_sweep.read_data``): 64 write bits, 128 read bits and the addresses
run along a 92 um channel to both mouths, and Metal3 over the macros
carries nothing. The channel's east mouth count (67 against 205) did not
show it, because the load runs along the channel, not out of it.

The top, on this strip's abstract, placed with setup -0.271 ns (the sample
pipe's reset recovery, repaired later) and built its tree with setup
+0.129 ns and hold +0.042 ns. Its crossings were 663 across the band at
y 1,067.6 um against 545, and 116 and 133 into the map channels against
355. Its global route reached 5,648 at iteration 16, then diverged
(23,302 at 24) and was stopped. A three-iteration global route of the
tree database left 5,565, 98% of it upright: in the band near y 500 and
1,100 um, and over the map macros, where only TopMetal1 runs upright. Two
clock nets also hopped from one row channel to another across a strip,
where no layer is open.

3 Variant 2: power stores end to end along the strip's south edge
====================================================================

Both power stores lie at the east end of the strip's south edge in MX
(1,321.28 to 2,890.24 um), their pins facing the 274.94 um of rows above
them, where the power stage, the read registers and the sweep lanes sit.
The strip's clock buffers are 200 um apart (at 100 um its registers'
mean arrival was 3.28 ns). At the top, cells in the row channels that
share nets are gathered into one channel before each legalization, and
the west count is taken 10 um inside the strips, past their own sample
pins.

The strip now routes. Its placement estimate read 22 overflow, the cuts
over its power stores carried 192 and 303 nets against 615, and its
global route ended without overflow and without extra iterations.

================ =============================== ======================
stage            setup / hold                    other
================ =============================== ======================
placement        -0.027 / -0.648 ns              ps_west 192,
                                                 ps_middle 303
clock tree       -0.027 / +0.093 ns              register arrival
                                                 2.656 ns (mean)
global route     -1.054 / -0.165 ns, repaired    no overflow
                 -0.703 / +0.087 ns
routed, ECO      -0.111 / -0.057 ns, after the   flow's figures
                 ECO +0.022 / +0.052 ns
sign-off         +0.347 / +0.075 ns              every check passed but
                                                 ``record``
================ =============================== ======================

The sign-off of this development build (``signoff run
signoff/acq_branch.toml -D build=build/stacked``) passed every check except
``record``, which compares with runs/signoff.csv as written for release
1.2's two-row branch (wire length 1.2825e+06 against 1.1435e+06 um).

The top on this strip (gathered row channels, Metal2 derated at 0.5 in
global route) crossed the band 657 times at y 1,165.6 um, the west column
5 times and the map channels 121 and 139 times. It built its tree at
-0.347 / +0.061 ns. Global route reached 1,849 at iteration 18 and rose
again (3,475 at 21), so it was stopped. Counting the nets that lie wholly
over the map column showed why the map macros overflow: 114, 270, 246 and
167 nets cross banks 0 to 3, against about 190 TopMetal1 tracks over a
macro. The map's shared stages sat in the gap between the pairs, and the
demodulator output registers followed the track loop to the north end,
111 nets from channel B's east pins.

4 Variant 3: the map column's gap closed, router capacity in the band
========================================================================

No cells between the pairs or north of bank 3 over the map column, and
the demodulator output registers held at their pins through global
placement. With the global route's settings of variant 2 this did not
converge either (best 2,552 at iteration 16, 5,131 at 21, stopped): the
band stayed near 680 nets and each map macro near 160 to 230.

What remained was router capacity, not placement. A global route of the
same tree database with the clock nets at single spacing and Metal2,
Metal4 and TopMetal1 derated at 0.3, 0 and 0 (Metal3 0.35, Metal5 0.05)
reached no overflow at iteration 24. The flow's global route with those
settings did the same:

================ =============================== ======================
top stage        setup / hold                    other
================ =============================== ======================
placement        +0.298 / -0.613 ns              band 678 at 1,147.6 um,
                                                 channels 166 and 152,
                                                 west 5
clock tree       -0.205 / +0.083 ns
global route     -1.013 / -0.039 ns, repaired    no overflow at
                 +0.103 / +0.025 ns              iteration 24
================ =============================== ======================

On the routed strip's views (development build, commit 09e656a's
scripts) the top placed at +0.467 / -0.639 ns with the band at 680 nets
(y 681.6 um), built its tree at -0.380 / +0.078 ns, reached no overflow
at iteration 24 and repaired to +0.049 / +0.032 ns (+0.176 / +0.026 ns
after the antenna step). Its branch clock pins were hung 0.40 to 0.63 ns
after their targets, as in release 1.2. This variant is the stacked
outline's default and the layout of the release run (run record:
release 2.0).

5 Clean-clone run of commit 09e656a
===================================

``make signoff`` ran in a clean clone of commit 09e656a, which made the
stacked outline the default, with an empty build folder and an empty
HOME. It started 2026-12-25T21:25:34Z and stopped with exit 2 after
4,398 s: the branch's sign-off failed only its ``record`` check, since
runs/signoff.csv holds release 1.2's two-row branch figures, so the top's
sign-off and the project's checks did not start. The top's flow ran to
its views.

========== ======================================================
level      stage times (s)
========== ======================================================
branch     synth 12, floorplan 2, grid 1, place 98, cts 119,
           groute 103, route 695, finish 22, gds 5, views 57
top        synth 10, floorplan 7, grid 1, place 143, cts 265,
           groute 300, route 2,429, finish 34, gds 9, views 80
========== ======================================================

The strip's flow figures equalled the development build's at every stage.
Its sign-off passed every check but ``record``: setup +0.347 ns, hold
+0.075 ns, IR 0.065% (VSS), 14.0 mW, cell area 401,529 um2. Its clock
reaches its registers at 2.208 ns on average at the slow corner, and its
port registers lie within 0.405 ns of that (0.5 ns allowed), with a clock
slew of 97 ps. ``signoff run signoff/acq_branch.toml --record`` on the same
layout then gave SIGNOFF PASS (28 passed, ``record`` not applicable).

The top placed at +0.467 / -0.639 ns (band 680 nets at y 681.6 um), built
its tree at -0.380 / +0.078 ns and routed globally without overflow
(+0.049 / +0.032 ns after repair). Routed with 0 DRC, it read -0.107 /
-0.321 ns: 913 hold misses, most in the map's candidate and read
registers and the read data, on scan and functional paths alike. The
ECO's hold repair put 220 cells in and setup fell to -0.734 ns, and to
-0.885 ns once rerouted (+0.058 ns hold). A sign-off of the timing checks
alone (``--only slack,clocks,electrical``) on this layout gave:

.. code-block:: text

    FAIL  slack   setup/func/slow: -0.76073 ns, req_toggle_reg/Q to
                  u_regs.u_config_gate.u_cell/GATE; 126 of 9232 endpoints miss
    FAIL  clocks  port_skew/func/slow/clk: 0.9597 ns (at most 0.5),
                  u_samples.in_q[26]_reg/CLK at 4.172, mean 3.212;
                  100 of 224 port registers over
    PASS  electrical

The port-skew spreads at that sign-off, against the mean arrival of each
clock's port registers at the slow corner:

======== ============= ============= ====================================
clock    mean arrival  worst spread  registers over the 0.5 ns allowance
======== ============= ============= ====================================
``clk``  3.212 ns      0.960 ns      100 of 224 (the west column's)
``aclk`` 2.929 ns      0.128 ns      0 of 112
======== ============= ============= ====================================

At the typical corner ``clk`` spread 0.743 ns and at the fast corner
0.589 ns (49 over), with a clock slew of 54.7 ps at typ.

The routed top and strip are pictured in stilt_acq_stacked_route.png and
acq_branch_strip_route.png (flow/route_picture.py on this run's GDS).

The setup misses run from the AXI request toggle through two hold cells
(1.45 ns) into the track loop, the peak check and a configuration clock
gate. The port-skew miss is the west column: the tree builder spread its
upper levels over the whole die, legalization moved them into the row
channels, and the sample registers arrived 0.96 ns after the mean.

Hold cells on the inputs, counted on this run's global-route database
between each input port and its first cell that is not a buffer: two on
each of the 97 ``smp_*`` ports (194 cells), one on 37 of the 71 ``axi_*``
inputs, one on ``aresetn`` and two on ``rst_n``.

6 West column clock and the route ECO
=====================================

Commit b13b319 gives the west column a tree of its own
(flow/stilt_acq/west_clock.tcl): a root at the middle row channel's
height, two buffers, four quarter buffers up the column and leaves of
eight, the sample pipe's clock gate on the root with a buffer after it,
a trunk of ten repeaters along the middle row channel and a feed of two
up the band from the clock pin. Seven buffers at the port delay the main
tree, the three nearest the port the west feed as well, so that the
strips' clock pins can be hung early, and a strip's pin may take a tap
anywhere on the tree. The route ECO moves loads back ahead of its own hold
cells on setup paths and pads hold again only where 0.1 ns of setup is
left.

On the placed estimate of the tree stage the west column's 197 registers
arrive at 2.611 ns on average (2.512 to 2.699) against 2.665 ns for the
other 3,809 (2.494 to 2.882), where the first version of the column's
tree, without the port delay and with two levels of wide buffers, gave
3.175 ns (2.485 to 3.862) against 2.222 ns. The strips' clock pins were
hung 0.19 to 0.44 ns after their targets (0.40 to 0.63 ns in 09e656a).
The tree stage read -0.531 / +0.088 ns.

Global route of that tree database reached no overflow at iteration 5 and
repaired to -0.043 / +0.052 ns (+0.099 / +0.052 ns after the antenna
step). Its detailed route, run on a copy of the clean clone's build with
commit b13b319's scripts, still held 39 to 49 violations after 43
iterations, slower than the 09e656a top's, and had not finished when this
record was written, so neither its ECO nor its sign-off was reached. The
stacked top is therefore not signed off.

7 Budgets against the router
============================

The band's budget (545) takes 47% of its raw upright tracks, the share of
the two-row spine's budget. Every stacked top crossed the band 657 to 713
times after placement, and the third variant routes without overflow
with the band's upright layers derated less, so the budget holds the band
to fewer nets than the router needs. The count stays a listed miss of the
floorplan check (signoff/pending, ``floorplan_crossings``).

8 Routed clock against its estimate
===================================

The tree stage balances the top's clock on the placement estimate with
the fitted clock wire (0.60 ohm/um and 0.13 fF/um at nominal, near
Metal4 and Metal5). scripts/clock_arrivals.tcl writes every register's
clock arrival on a database, from that estimate or from an extraction,
and scripts/clock_compare.py sets two such files side by side. On the
09e656a clean-clone layout, the routed ``clk`` tree arrived later than its
estimate, and unevenly:

======== ============================ =============== ===============
corner   unit                         09e656a (ns)    d997075 (ns)
======== ============================ =============== ===============
fast     ``clk``, mean                +0.268          +0.124
fast     ``clk``, least to most       +0.17 to +0.68  +0.06 to +0.36
fast     ``aclk``, mean               +0.078          +0.077
slow     ``clk``, mean                +0.492          +0.162
slow     ``clk``, least to most       +0.34 to +1.08  +0.06 to +0.50
slow     west column (``u_samples``)  +0.941          +0.155
======== ============================ =============== ===============

The table gives routed minus estimated arrival. At 09e656a the router had
put 182 of the clock's 244 mm on Metal2 and Metal3 (2.5 and 1.5 ohm/um):
Metal2 85,079 um, Metal3 96,969, Metal4 34,612, Metal5 25,645 and
TopMetal1 1,439. Of the 239 routed hold misses between registers at the
fast corner, the skew that the estimate did not see explains 238.

Commit d997075 routes the stacked top's clock nets on Metal4 to TopMetal1
and keeps the tree's double spacing on its 117 trunk nets (every net that
had it). Its global route had no overflow (3,699,295 um of wire against
3,699,036 at b13b319),
and the routed layout read -0.155 / -0.192 ns with 23 hold misses at the
fast corner against 331. What is left lies mostly in the peak check and
the map registers at the die's south edge (up to +0.50 ns at slow).

9 aclk against clk
==================

On the tree estimate of 09e656a the ``aclk`` registers arrived 0.09 ns
after the ``clk`` ones at the slow corner (2.799 against 2.711 ns). At
its sign-off ``aclk`` led by 0.28 ns (2.929 against 3.212 ns), because the
routed ``clk`` tree was slow (section 8), not the ``aclk`` tree, which is
mostly the cells of its delay chain (+0.13 ns routed). With the clock on
the upper layers the route ECO of d997075 read ``aclk`` 0.016 ns ahead of
``clk``, and sign-off 2.808 against 2.833 ns. No change of its own was
made.

10 Detailed-route violations and the band
=========================================

Commit b13b319's route was run again on its global route. It repeated the
first attempt's counts iteration by iteration (18,294, 8,362, 7,100, 524
... 50 at iteration 19), and the first attempt had held 13 violations
through 27 iterations after its antenna round, so it was stopped at
iteration 22. Its last report named only Metal5 shorts between signal
wires and the map macros' Metal5 stripes, over banks 1 and 2 at x 3,665
to 3,729 um.

The d997075 route went from 20,627 violations to 1 at iteration 32 and
ended its first pass with 2. Every later pass of the stage (the antenna
rounds and the ECO's reroute) cleared its own violations down to the same
2 and then ran to iteration 60 without change. Both are Metal5 shorts to
``VDD`` at y 892.42 um, over bank 2, on nets ``_07104_`` and ``_06963_``.
Each joins a cell in the channel between banks 2 and 3 (y about 947 um)
to one in the channel between banks 0 and 1 (y about 430 um) at x 3,727
to 3,785 um, right under a TopMetal1 strap, so the router came down
through the stripes on Metal5. The stage took 4,626 s and failed on
them.

A TopMetal1 reserve of 0.15 over the map column, to keep such nets off
it, was tried on the same tree database: the global route's wire grew
from 3,699,295 to 4,143,931 um, setup at global route fell from -0.729
to -0.954 ns, and it was stopped before its repair ended. (Section 13
shows that this reserve did not stay inside the map column.)

A second fix removed, in the route ECO, the wires of the nets that its
reroute left in violation and routed them again from a new global route.
On the same database the first round routed ``_07104_`` and ``_06963_``
again and left 8 violations (58 at its first iteration, 7 at its 52nd):
the same two shorts and six more of the same kind on neighbouring nets
(``u_map.g_bank[3].read_reg[52]`` and ``[53]``, ``net9083``) over banks
1 and 2 at x 3,698 to 3,770 um. The second round on those 8 nets started
at 297, was at 126 after 18 iterations and was stopped. The change was
taken out of the flow again.

The band routed clean in every run. Its worst level cut, broken down by
the units that its nets join (scripts/band_cut.tcl, 09e656a), is given in
the next table for the placed and the routed database. Nets that join only
the map's cells are the largest share, so map gates sit in the band.

============================ ===================== =====================
units joined                 placed, y 1,157.6 um  routed, y 477.6 um
============================ ===================== =====================
``u_map`` only               208                   180
``u_regs`` only              under 8               152
``u_peak`` only              9                     87
``u_track`` only             84                    27
one branch only              31 to 8 each          77 (``u_branch0``)
a branch and ``u_psum``      16, 15, 12            36
a branch and ``u_track``     27, 18                30
other sets                   the rest              the rest
total                        713                   788
============================ ===================== =====================

Both are inside the budget of 961 that the specification now derives from
the global router's capacity (section 8.1 of the specification).

11 Sign-off timing of the d997075 ECO
=====================================

The ECO database that the failed stage left (eco_failed.odb, with the two
shorts) was finished to GDS and views by hand, and ``signoff run
signoff/stilt_acq.toml --only slack,clocks,electrical`` was run on it:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   capacitance/func/slow: 2 pins over; worst
                       place9133/X 304.5 fF (at most 300), place9134/X 302 fF
    figures: setup_slack_ns=0.10925 hold_slack_ns=0.10909

Port skew was 0.372 ns (0.5 allowed) with ``clk`` at 2.833 ns and
``aclk`` at 2.808 ns, and the clock slew 49.7 ps. The two capacitance
misses are again nets from one map channel to the other, longer once
routed. The ECO's late electrical round, which runs after the reroute,
was not reached, because the stage stopped on the two shorts first.

12 State of the stacked top
===========================

Routing the clock on the upper layers closed the top's timing classes:
on the d997075 ECO database sign-off's slack and clocks checks pass,
with setup +0.109 ns, hold +0.109 ns and port skew 0.372 ns. What stands
between the stacked top and SIGNOFF PASS is the class of detailed-route
violations over the map column: two Metal5 shorts between signal jogs
and the map macros' Metal5 straps, on nets that run from one map pair's
channel to the other's under a TopMetal1 strap. Two fixes of that class
are recorded as failing above (the TopMetal1 reserve over the map column
and the ECO's reroute of the nets). A third, the map macros' Metal5
straps at a 48 um pitch in place of 24 um (``SRAM_STRAP_PITCH=48`` on
the flow's command line), so that the router's jogs between TopMetal1
tracks find room, was started from the grid stage of the d997075
database. Its placement gave d997075's figures (+0.467 / -0.639 ns), and
its global route repaired to -0.072 / +0.050 ns with no overflow. Its
first detailed-route pass fell faster (62 violations at iteration 5,
against 350) but stayed between 31 and 89 from iteration 11 to 29, where
d997075 had 1 to 4 from iteration 22. It was still running when this
record was written, so whether it clears the class is not known. The two
capacitance misses of section 11 await the ECO's late electrical round,
which runs once the reroute is clean.

The strip's sign-off in this session's clean clone of commit d997075
(``make signoff OUTLINE=stacked``) equalled the 09e656a strip's figures,
and ``signoff run signoff/acq_branch.toml --record`` on it gave SIGNOFF
PASS. runs/signoff.csv keeps the two-row figures until the stacked top
signs off too. The clone's top flow was stopped, since it repeated the
development build's.

Stage times of the d997075 top (8 threads): place 144 s, global route
116 s, and 4,626 s for the route stage, which ended on the two shorts.
Every detailed-route pass of that stage (the first, three antenna rounds
and the ECO's reroute) went to iteration 60 on the same two violations.
The routed top of that database is pictured in
stilt_acq_stacked_d997075_route.png (flow/route_picture.py on the GDS
finished from the ECO database).

13 The TopMetal1 tracks over the map column
===========================================

The third fix of section 12, the map macros' Metal5 straps at 48 um, was
stopped by the end of its session after 29 iterations of its first
detailed-route pass. Its counts by iteration were 21,305, 9,070, 7,795,
457, 175, 62, 59, 59, 41, 40, 40, 33, 33, 33, 33, 31, 89, 80, 80, 80, 33,
33, 33, 33, 65, 61, 61, 32 and 32, where d997075 had 1 to 4 from
iteration 22. It did not clear the class, and its default stays 24 um.

The d997075 route database was then read net by net (every signal
wire that crosses a level line over the map column, by layer):

- At y 800 um, over bank 2, 128 nets cross the column on TopMetal1 and
  none on Metal5. At y 600 um, over bank 1, 125 cross on TopMetal1 and
  three on Metal5 (``_06963_``, ``net9072`` and
  ``u_map.g_bank[3].read_reg[53]``, at x 3,693 to 3,741 um). The two
  shorts lie in the same x range (3,722 and 3,729 um, y 892.42 um).
- Between x 3,600 and 3,900 um, the east part of the column where bank 2
  and 3's upper read bits and the map's cross-pair gates lie, every
  TopMetal1 track that the detailed router can use carries a net (73
  nets). Across the whole column 128 of about 197 usable tracks are
  taken.
- The core's TopMetal1 straps (2.2 um, VDD and VSS alternating every
  37.8 um) cost the detailed router two tracks beside each VDD strap and
  three beside each VSS strap, whose offsets differ against the 3.28 um
  track grid: 5 of each 23 tracks (22%).
- The global router counts a TopMetal1 track as blocked only where a
  shape covers its centre line, and a 2.2 um strap on that pitch covers
  none: its resource table gives TopMetal1 92,970 of 92,970 with no
  reduction. So it filled the east part of the column to a capacity 22%
  above the detailed router's, and the detailed router had nowhere to go
  but down through the macro grid's Metal5 stripes.

That also explains why neither fix 2 nor fix 3 could work: both left the
global router's count as it was.

Fix 1 did not test a reserve over the column. On the d997075 global
route (``global_route`` alone, no timing), ``set_global_routing_region_adjustment``
over the map column's box on TopMetal1 at 0, 0.15 and 0.5 gave the
router TopMetal1 resources of 92,462, 79,424 and 76,107. The column holds
about 10,500 of them (239 tracks by 44 gcell rows), so the 13,546 that
0.15 took came from outside the column: the reserve of section 10 acted
on the whole die, and its wire growth is that of a die-wide reserve.

Fix 4 gives the global router the detailed router's count where
TopMetal1 is the only upright layer. Over the map column's box, each
core strap gets a routing obstruction on TopMetal1 over exactly the
track centres that the strap takes from the detailed router, plus
0.1 um, so that it stands more than a spacing from every free track and
costs the detailed router nothing (flow/common.tcl,
``strap_track_obstructions``; flow/route.tcl). On the d997075 global
route (30 congestion iterations, no timing) the 21 obstructions took
TopMetal1 from 92,970 to 89,930, the wire grew from 3,684,326 to
3,686,623 um (0.06%), neither route overflowed, and the routes crossing
y 800 um on TopMetal1 between x 3,598 and 3,900 um fell from 72 to 62
(guides counted by their west edge in bins of 75.6 um: at most 19 before
and 18 after, against 18 to 19 usable tracks in a bin).

The top was then built again from the floorplan with the obstructions
(8 threads). Placement and the tree stage gave d997075's figures again
(+0.467 / -0.639 ns placed, -0.531 / +0.088 ns at the tree), and the
21 obstructions took the global router's TopMetal1 from 92,970 to
89,930 with no overflow, 3,709,274 um of wire, and setup and hold at
global route of -0.830 / -0.002 ns, repaired to +0.239 / +0.058 ns
(d997075: -0.072 / +0.017 ns). The detailed route's first pass went
20,712, 8,714, 7,912, 379, 7 and 0 violations in its first six
iterations, and each antenna round's reroute ended at 0 too (3,644 to 0
in seven iterations, 84 to 0 in four): ``FIGURES route drc 0``, with
setup -0.075 ns and hold -0.121 ns routed, before the ECO.

The ECO then repaired hold (+0.100 ns on the estimate), legalized 459
new or resized cells (farthest move 174.7 um), routed the changed nets
again with 0 violations, and its late electrical round resized five
drivers and routed them again with 0 violations: ``FIGURES eco_late
setup -0.109 ns hold 0.074 ns``. The route stage took 2,485 s, against
4,626 s for d997075's, which failed.

``signoff run --record`` on this build passed every check of both
levels, except that the top's run read the die-area row of
signoff/pending before it was removed and so failed ``goals`` on it
(nothing failed under the row). The figures:

.. code-block:: text

    stilt_acq   setup +0.027 ns (u_core_reset.chain[7]_reg to the peak
                check's result clock gate), hold +0.106 ns, port skew
                0.260 ns (clk, slow) and 0.119 ns (aclk), clock slew
                49.8 ps, die 8,057,302 um2, 70.51 mW, DRC and LVS clean
    acq_branch  SIGNOFF PASS, setup +0.347 ns, hold +0.075 ns

Flat timing on the same build (``make flat-timing``) failed at func/slow
with the branches by their netlist: setup -0.109 ns on ``req_raddr[2]``
(``aclk``) to ``rdata[7]`` (``clk``), the register read mux, where
sign-off read +0.043 ns. Flat timing reads the flow's own extraction
(views SPEF), as the ECO's figures do, and sign-off its own, so the
flat check sees what the ECO left. Every other corner and mode passed
(hold at func/fast +0.037 ns, on a branch's ``psum_data`` into the
top's adder).

The path runs through placement and fanout repeaters of
``sg13g2_buf_1`` that drive 104 to 115 fF, and an ``sg13g2_a221oi_1``
at a 1.36 ns slew. The ECO's setup repair ran on the estimate, ahead of
legalization and the reroute, and nothing repaired setup on the routed
extraction. On this build's ECO database, with its routed extraction, a
scratch session of ``repair_timing -setup`` limited to sizing up and pin
swaps (margin 0.05 ns, no buffering, cloning or removal) resized six
cells and swapped two pins' inputs and read setup +0.061 ns before any
reroute, with hold unchanged at +0.074 ns. The ECO now runs that step
after its reroute wherever routed setup is under 0.05 ns, and routes the
changed nets again together with the late electrical round.

The route stage was run again with that step on the same global route
(8 threads). It repeated the first run's counts and figures up to the
ECO's reroute (``FIGURES eco setup -0.110 ns``). The new step resized
drivers on the failing paths in place (``FIGURES eco_sized setup 0.077
ns``), the electrical round resized the same five drivers as before, and
the 10 changed cells (farthest move 5.2 um) were routed again with 0
violations: ``FIGURES eco_late setup 0.040 ns hold 0.074 ns``. The
route stage took 2,814 s. Flat timing at func/slow and func/fast on this
build passed: setup +0.022 ns (inside ``u_branch3``'s pilot wipe-off) and
+0.040 ns with the branches by their Liberty view, hold +0.037 ns.

.. ===========================================================================
.. stilt_acq_route.rst  Clock trees and global route of the top
.. ===========================================================================

===================================================
Run record: clock trees and global route of the top
===================================================

1 What was run
==============

``make views LEVEL=acq_branch`` copied the routed branch's LEF and Liberty
views into build/acq_branch/abstract/, and ``make final LEVEL=stilt_acq``
then placed the top again on them by its content stamps (4,218.72 x
2,109.24 um, 76.3% with the branches) and ran flow/cts.tcl and the global
step of flow/route.tcl. A development run on the earlier top placement,
with the views of a development branch, came first. That global route did
not converge and was stopped after 53 minutes.

The floorplan was then changed (section 3) and the top's stages were run
again outside make, on a copy of the synthesized netlist, with the flow's
own scripts and the routed branch's views, eight threads on cores 0 to 7::

    env LEVEL=stilt_acq OUT_DIR=<scratch> THREADS=8 SDC_FILE=flow/sdc/stilt_acq.sdc \
      BLOCK_LEFS=build/acq_branch/abstract/acq_branch.lef BLOCK_LIBS_<corner>=... \
      openroad -no_init -no_splash -exit -threads 8 flow/<stage>.tcl
    stages: floorplan grid place cts, then route.tcl with ROUTE_STEP=global and detail

The netlist is the one that ``make`` synthesizes from the current RTL
(21,897 instances at the floorplan, 21,943 in the earlier run).

2 Clock trees
=============

The tree builder spaces the top's root buffers at 200 um. At 100 um the
development run's 4 mm trunks took about 20 buffer levels and 3.6 ns. The
registers' mean arrival is still 3.33 ns at the slow corner, against 0.85 ns
for the aclk tree, whose 117 registers sit in the AXI corner. Buffers of
the tree's cell were put in series at the aclk root until the two means
agreed::

    aclk before balance: 2.487 ns behind clk
    aclk after 21 buffers: 0.607 ns behind clk
    aclk after 7 buffers: -0.051 ns behind clk

The map macros' clock pins and the branches' clock pins were taken off the
tree before it was built and hung on it afterwards. Each branch pin is
clocked ahead of the top's registers by the latency that the branch's slow
view gives (max_clock_tree_path, 2.13 ns), and each map macro 0.5 ns ahead.
The table gives the arrivals at the slow corner (estimated wires), first for
the build's run and then for the run on the new floorplan.

====================================== ========== ========== ==========
sink                                   registers  target     reached
====================================== ========== ========== ==========
u_branch0/clk                          3.331 ns   1.197 ns   1.155 ns
u_branch1/clk                          3.331 ns   1.198 ns   1.195 ns
u_branch2/clk                          3.334 ns   1.201 ns   1.123 ns
u_branch3/clk                          3.337 ns   1.204 ns   1.210 ns
u_map.g_bank[0].u_bank.u_macro/A_CLK   3.341 ns   2.841 ns   2.828 ns
u_map.g_bank[1].u_bank.u_macro/A_CLK   3.343 ns   2.843 ns   2.815 ns
u_map.g_bank[2].u_bank.u_macro/A_CLK   3.344 ns   2.844 ns   2.866 ns
u_map.g_bank[3].u_bank.u_macro/A_CLK   3.344 ns   2.844 ns   2.842 ns
====================================== ========== ========== ==========

====================================== ========== ========== ==========
sink (new floorplan)                   registers  target     reached
====================================== ========== ========== ==========
u_branch0/clk                          3.877 ns   1.744 ns   1.723 ns
u_branch1/clk                          3.879 ns   1.745 ns   1.755 ns
u_branch2/clk                          3.878 ns   1.745 ns   1.786 ns
u_branch3/clk                          3.880 ns   1.747 ns   1.740 ns
u_map.g_bank[0].u_bank.u_macro/A_CLK   3.862 ns   3.362 ns   3.394 ns
u_map.g_bank[1].u_bank.u_macro/A_CLK   3.883 ns   3.383 ns   3.363 ns
u_map.g_bank[2].u_bank.u_macro/A_CLK   3.883 ns   3.383 ns   3.375 ns
u_map.g_bank[3].u_bank.u_macro/A_CLK   3.883 ns   3.383 ns   3.356 ns
====================================== ========== ========== ==========

One net of the sample clock tree had 16 loads and was split in two. No
clock net is over the fanout limit. In the build's run hold repair found
1,728 endpoints and inserted 1,586 hold buffers, 38 of which drive a map
macro's pin directly. On the new floorplan it found 2,335 and inserted
2,193. Why the registers' arrival rose by 0.55 ns was not examined.

3 Global route
==============

Layer adjustments
-----------------

The first development global route, with the common layer adjustments
(Metal2 0.65, Metal3 0.5, Metal4 to TopMetal1 0.15), was still removing
overflow after 40 extra iterations. The top derates Metal3 by 0.35 and
Metal4 to TopMetal1 by 0.05. That run too kept iterating. The build's run
reached 198 extra iterations in 53 minutes, with FastRoute dropping the
non-default rules of clock nets to gain room::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_2_clk_regs

It was stopped. The layer adjustments were left as they are.

Diagnosis
---------

A short global route of the build's database (five iterations, without the
769 branch-edge diodes) shows where the demand lies::

    Metal2          216203         67290           31.12%             0 /  1 / 26
    Metal4          618855         85137           13.76%             0 /  2 / 838
    TopMetal1        74045          9649           13.03%             0 /  2 / 70
    Total          2231476        467332           20.94%             2 /  6 / 937

All but one of its 880 congested gcells are vertical, with a capacity of one
or two tracks, over the map column between x = 3,400 and 4,200 um and
y = 500 and 1,000 um, that is across bank 1, the gap between the two pairs
and bank 2. The nets named there are mostly the map's read registers
(``u_map.g_bank[m].read_reg``, 338 mentions), the macros' DOUT (90), the
partial sums ``u_map.s3_half`` (54), the demodulator outputs ``dmd_corr0``
and ``dmd_corr1`` (146) and the map's clock trees.

Over a macro Metal2 to Metal4 are blocked and Metal5 runs horizontally, so
only TopMetal1 runs upright there. The placed database has logic north and
south of the macros in their own columns (x above 3,415 um):

* the gap between the pairs (y 671 to 873 um) held the peak check's
  neighbour sums and pair registers (``u_peak.nbr_sum``, ``nbr_word``,
  ``pair_sum_q``, ``pair_carry_q``), ``u_map.pair``, ``u_map.best`` and
  ``u_map.cand``. They take the read registers of all four banks through
  the peak read multiplexer, whose inputs sit in the two channels, so
  every such net crosses bank 1 or bank 2 upright;
* the strip above bank 3, below the keep-out, held part of the map
  pipeline (``u_map.queue``, ``s1`` to ``s3``, 44 cells of ``s3_half``),
  which belongs in the channels;
* the demodulator pins were centred on the spine (y 961 to 1,147 um) on the
  east edge, which puts 62 of the 111 behind bank 2 (y 873 to 1,065 um), in
  the 9.6 um margin east of the macro, and the rest at channel B's end.

Fix
---

flow/stilt_acq/floorplan.tcl:

* the gap between the pairs is a routing street: a hard placement blockage
  over the macros' columns from bank 1's halo to bank 2's, except a 20 um
  strip at the east edge for the demodulator port buffers;
* a hard placement blockage over the macros' columns from bank 3's halo up
  to the keep-out;
* the demodulator pins leave the east edge in the street, centred on it,
  with the same pitch (1.68 um on Metal3), and the floorplan fails if the
  row runs past the street;
* the gap grows from 200 to 240 um so that the 111 pins fit between the
  halos (243.36 um between bank 1 and bank 2 once on rows). Bank 3's halo
  then ends at 1,467.64 um, below the keep-out at 1,581.93 um.

The macros keep their place in x, their orientations (MX, R0, MX, R0) and
their channels of 160 um. The outline, the branches, the keep-out, the
corridor and the row channel are unchanged.

After
-----

The same short global route (five iterations, no diodes) of the new tree's
database::

    Metal2          215694         71541           33.17%             0 /  0 /  0
    Metal4          617370        105523           17.09%             0 /  1 / 26
    TopMetal1        74045          9255           12.50%             0 /  0 /  0
    Total          2228221        452953           20.33%             0 /  1 / 26

The 26 are one gcell column at x = 4,126 um across bank 2 (now y 914.76
to 1,106.10 um), from two nets between the port strip and channel B: a gate
in the strip driving a repeater in the channel, and a scan net of
``u_map.cand[124]``. The strip holds 221 cells, port buffers included, so
logic other than the port buffers settles there.

The flow's global step (route.tcl, ROUTE_STEP=global: 770 branch-edge
diodes, up to 100 extra iterations, repair and two incremental routes,
antenna repair) then ran to the end in 14 minutes::

    [INFO GRT-0102] Start extra iteration 6/100
    Metal4          617370        102640           16.63%             0 /  0 /  0
    Total          2228221        461582           20.72%             0 /  0 /  0
    FIGURES groute     setup -1.352 ns  tns -311.651 ns  hold -0.517 ns
    FIGURES repaired   setup -0.116 ns  tns -0.226 ns  hold 0.087 ns
    FIGURES groute overflow markers 0
    [INFO GRT-0015] Inserted 82 diodes.
    FIGURES antenna    setup -0.110 ns  tns -0.210 ns  hold 0.087 ns

4 Figures
=========

The table follows the top through its stages. Setup is func at the slow
corner and hold at the fast corner, with both corners loaded and estimated
wires.

=================== ========== =========== ========== =========== ====== ==================
stage               WNS (ns)   TNS (ns)    hold (ns)  overflow    DRC    area (um2)
=================== ========== =========== ========== =========== ====== ==================
placement           0.000      0.000       -0.237     --          --     6,745,703 (77%)
clock tree          -0.832     -14.127     -0.141     --          --     6,835,134 (78%)
global route        --         --          --         937 (5 it.) --     --
new floorplan:
placement           +0.06      0.00        --         --          --     --
clock tree          --         --          --         --          --     6,848,682 (78%)
global route        -1.352     -311.651    -0.517     26 (5 it.)  --     --
                                                      0 (6 it.)
after repair        -0.116     -0.226      0.087      0           --     --
after antennas      -0.110     -0.210      0.087      --          --     --
=================== ========== =========== ========== =========== ====== ==================

The first placement figures are the flow's (one corner each). The new
placement's are the placer's own (slow corner), and the tree's figures on
the new floorplan were not taken. The area includes the four branches and
the map macros.

5 Detailed route, and what was not run
======================================

Detailed route (route.tcl, ROUTE_STEP=detail) on that global route ran
to the end in 14 minutes: 11,595 violations after the first pass, none
after the third optimization, then two rounds of antenna repair (52 nets
and 73 diodes, then 1 net and 1 diode), each routed clean again::

    FIGURES route drc 0
    [INFO ANT-0002] Found 0 net violations.

Its database is a scratch copy only; timing after routing was not taken.

Fill, GDS, the top's views and pin order, the timing after routing, the
layout picture, the stricter antenna deck and ``signoff run signoff/stilt_acq.toml`` were not run. The new
floorplan has not yet been run through ``make``, so build/stilt_acq still
holds the earlier placement and tree.

The flow has since built the same layout through ``make``, and its
sign-off is recorded in stilt_acq_signoff.rst.

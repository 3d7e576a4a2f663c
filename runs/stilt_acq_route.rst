.. ===========================================================================
.. stilt_acq_route.rst  Clock trees and global route of the top
.. ===========================================================================

==================================================
Run record: clock trees and global route of the top
==================================================

1 What was run
==============

``make views LEVEL=acq_branch`` copied the routed branch's LEF and Liberty
views into build/acq_branch/abstract/, and ``make final LEVEL=stilt_acq``
then placed the top again on them by its content stamps (4,218.72 x
2,109.24 um, 76.3% with the branches) and ran flow/cts.tcl and the global
step of flow/route.tcl. A development run on the earlier top placement,
with the views of a development branch, came first. The global route did
not converge and was stopped after 53 minutes, so the top has no detailed
route, GDS, views or sign-off run.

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
The table gives the arrivals at the slow corner (estimated wires).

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

One net of the sample clock tree had 16 loads and was split in two. No
clock net is over the fanout limit. Hold repair found 1,728 endpoints and
inserted 1,586 hold buffers, 38 of which drive a map macro's pin directly.
Where the others sit was not counted.

3 Global route
==============

The first development global route, with the common layer adjustments
(Metal2 0.65, Metal3 0.5, Metal4 to TopMetal1 0.15), was still removing
overflow after 40 extra iterations. The top now derates Metal3 by 0.35 and
Metal4 to TopMetal1 by 0.05. That run too kept iterating. The build's run
reached 198 extra iterations in 53 minutes, with FastRoute dropping the
non-default rules of clock nets to gain room::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_2_clk_regs

It was stopped. A short global route of the same database (five
iterations, without the 769 branch-edge diodes) shows where the demand
lies::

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
and ``dmd_corr1`` (146) and the map's clock trees. The read data cross the
macros north and south, where only TopMetal1 runs upright, instead of
leaving the channels west through the corridor.

The next run needs the map read paths kept in their channels (read
registers and their loads at the channel mouths, and the map logic out of
the gap between the pairs). These are floorplan and placement changes, so
they were not tried in this run. Whether the 1,586 hold buffers add to the
demand in the map column is not yet known.

4 Figures
=========

The table follows the top through its stages. Setup is func at the slow
corner and hold at the fast corner, with both corners loaded and estimated
wires.

=================== ========== =========== ========== ========== ====== ==================
stage               WNS (ns)   TNS (ns)    hold (ns)  overflow   DRC    area (um2)
=================== ========== =========== ========== ========== ====== ==================
placement           0.000      0.000       -0.237     --         --     6,745,703 (77%)
clock tree          -0.832     -14.127     -0.141     --         --     6,835,134 (78%)
global route        --         --          --         937 (5 it.) --    --
=================== ========== =========== ========== ========== ====== ==================

The placement figures are the flow's (one corner each). The area includes
the four branches and the map macros.

5 Not run
=========

Detailed route, antenna check, fill, GDS, the top's views and pin order,
the timing after routing, the layout picture, the stricter antenna deck and
``signoff run signoff/stilt_acq.toml`` were not run, since the global route
did not converge.

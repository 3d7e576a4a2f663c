.. ===========================================================================
.. placement.rst  Floorplans and placement of both levels
.. ===========================================================================

==========================================
Run record: floorplans and placement
==========================================

1 What was run
==============

``make place LEVEL=acq_branch`` and ``make place LEVEL=stilt_acq`` at
``SWEEP_LANES`` = 2, four threads each, then ``make timing`` at the slow
corner (setup) and the fast corner (hold). Timing is with ideal clocks, the
mode ``func``, 5% derates early and late, 0.3 ns setup uncertainty, scan
flops and clock gates in. The top is placed on the branch's abstract and
Liberty views.

2 Branch
========

The branch's shape follows from the top: two branches, the row channel and
the east region across the top's width, two branches and the spine across
its height, and a 2:1 die. The width is therefore twice the height less
321.64 um, and rows are added until the core holds the cells, the scan
area and the macros at 52%. The power macros face each other across a
122.4 um channel at the west end, and the pins sit at the east end of the
north edge in six groups.

3 Top
=====

The first trial global route of the top overflowed in 18,231 places: the
nets from the south-east corner (AXI logic and test pins) to the spine had a
46 um strip beside the map macros, and the router took them across
``u_branch3``, which has no capacity. A corridor of 300 um west of the map
macros and a spine of 240 um brought the overflow to 293, all at the map
macros' west edges, where the map control gathers the read data of the
four macros. Wider map channels (160 um), a wider gap between the macro
pairs (200 um) and a 50% density cap on the corridor did not clear it.
The spine is therefore twice the plan's 120 um, and the top's utilization
is 36.4% of the area left to it, below the 50% target, because the die
width is set by two branches, the row channel, the corridor and the east
region.

4 Results
=========

The placed figures are below.

============================== ====================== ======================
figure                         acq_branch             stilt_acq
============================== ====================== ======================
die                            1,530.72 x 926.10 um   4,218.72 x 2,109.24 um
utilization                    51.9%                  36.4% of area left
logic cells (synthesis)        20,615                 21,277
flops / clock gates / SRAMs    2,220 / 43 / 3         4,123 / 23 / 4
setup, slow corner             +0.026 ns, TNS 0       +0.273 ns, TNS 0
hold, fast corner (no tree)    -0.192 ns              -0.237 ns
scan chains                    8 of 277 to 278        7 of 572 to 573 (clk),
                                                      1 of 117 (aclk)
============================== ====================== ======================

The worst setup paths of the branch run from ``rst_n`` to the reset pins of
the FFT's operand registers, and those of the top from the branches' scan
outputs to the top's scan ports and within the map's peak pipeline. Every
fast-corner hold miss is an SRAM input, which the clock tree and hold
repair address.

5 Not run
=========

Global route of the top is still over capacity at the map macros (293
places); it is taken up in the routing runs.

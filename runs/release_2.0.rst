.. ===========================================================================
.. release_2.0.rst  Release 2.0 run
.. ===========================================================================

==============================
Run record: release 2.0
==============================

1 Release run
=============

Release 2.0 is commit dfa2c1f, the first release on the stacked outline
(specification, section 8.1), which is the default of every flow target
from that commit on. Its release run is ``make signoff`` in a clean clone
at that commit, with an empty build folder and an empty HOME, on the
project's machine (15 cores, 48 GB), as for release 1.2 (Run record:
release 1.2). It started 2026-12-26T09:18:42Z, and ``make signoff``
exited 0 after 6,347 s, at 2026-12-26T11:04:29Z, with no failed step.

The changes since release 1.2 are the stacked floorplans of both levels,
the top's west-column clock tree, its clock on Metal4 to TopMetal1, the
routing obstructions on the TopMetal1 tracks beside the power straps
over the map column, and the ECO's sizing on routed setup (Run record:
stacked branch strips at the outline goal, sections 5 to 13). The RTL and
the testbench are those of release 1.2.

========================= ==================================================
step                      result
========================= ==================================================
``acq_branch`` flow       95 diodes at SRAM inputs; routed with 0 DRC; flow
                          figures routed -0.111 / -0.057 ns, after the ECO
                          +0.022 / +0.052 ns
``acq_branch`` sign-off   SIGNOFF PASS: 29 passed, record included; setup
                          +0.347 ns, hold +0.075 ns, IR 0.065% (VSS),
                          14.00 mW, cell area 401,529 um2
``stilt_acq`` flow        770 branch-edge and 288 SRAM input diodes, 21
                          TopMetal1 strap obstructions; band 713 after
                          placement (961 allowed); detailed route at 0
                          violations from its sixth iteration; flow figures
                          routed -0.075 / -0.121 ns; the ECO repaired hold
                          and setup (459 cells, 489 nets rerouted, -0.110 /
                          +0.074 ns), then sized drivers on routed setup
                          and mended five electrical misses (10 cells, 10
                          nets rerouted, 0 DRC): +0.040 / +0.074 ns
``stilt_acq`` sign-off    SIGNOFF PASS: 30 passed, record and goals
                          included; setup +0.220 ns, hold +0.106 ns, clock
                          slew 49.8 ps (typ), port skew 0.260 ns (clk) and
                          0.119 ns (aclk), IR 0.358% (VSS), 70.51 mW, die
                          8,057,302 um2, cell area 564,075 um2
four-state, kit layer     PASS
scan shift                PASS: every chain shifts through its reported
                          length
port results              PASS: 1,755 ``dmd_*`` changes and 4,096 map
                          reads, 0 differences, on the routed IHP netlists
                          and the sky130 reference
flat timing               PASS at every corner and mode: setup +0.022 ns
                          (slow, ``func``, inside ``u_branch3``), hold
                          +0.037 ns (fast); model error in ``func`` at the
                          slow corner +0.101 to +0.424 ns (setup), -0.165
                          to +0.114 ns (hold)
floorplan check           PASS at both placed levels: branch 53.5%, top
                          51.0% of the area left to it, die 8,057,302 um2,
                          band 713 of 961, map channels 183 and 179 of 355
view load test            PASS at both levels and three corners
IR across the levels      PASS: 0.423% (VSS) and 0.218% (VDD) of 2.5%,
                          from the sign-off drops of both levels
========================= ==================================================

The record check compared both levels' figures with runs/signoff.csv,
written by ``signoff run --record`` on the development builds of the same
flow, and passed (16 and 18 figures). The lock check was not applicable
in the clean clone, whose folder has no lock beside it; it passes in the
working copy. The top's final DEF equals the development build's
byte for byte, and every flow figure of both levels equals it.

``signoff run signoff/NAME.toml --release`` was then run in the release
clone on both released layouts, each into a folder of its own. Both gave
SIGNOFF PASS (29 checks passed at ``acq_branch`` and 30 at ``stilt_acq``,
record included), with nothing open.

2 Stage times
=============

Stage times of the flow (build/LEVEL/reports/stage_times.txt)::

    top:                          branch:
    synth        15 s             synth        19 s
    floorplan     7 s             floorplan     3 s
    grid          2 s             grid          2 s
    place       191 s             place       120 s
    cts         397 s             cts         153 s
    groute      134 s             groute      125 s
    route      2756 s             route       830 s
    finish       38 s             finish       24 s
    gds          10 s             gds           4 s
    views       101 s             views        68 s

The top's layout picture (runs/stilt_acq_release_2.0_route.png) was drawn
from this run's GDS by flow/route_picture.py.

3 Clocks and input hold cells
=============================

The strip's own clock insertion delay (the mean arrival at its registers,
branch sign-off) is 2.208 ns at the slow corner, 1.404 ns at the typical
and 0.956 ns at the fast corner. At the top the registers on port paths
arrive as the next table gives (top sign-off, ``func``). The ``clk`` port
registers include the west column's sample registers.

======== ======== ============= =============
clock    corner   mean arrival  worst spread
======== ======== ============= =============
``clk``  slow     2.826 ns      0.260 ns
``clk``  typ      1.843 ns      0.204 ns
``clk``  fast     1.296 ns      0.175 ns
``aclk`` slow     2.808 ns      0.119 ns
``aclk`` typ      1.807 ns      0.074 ns
``aclk`` fast     1.279 ns      0.049 ns
======== ======== ============= =============

No port register is over the 0.5 ns allowance at any corner. The worst
``clk`` register is ``u_core_reset.chain[7]`` in every corner.

Buffers between each input port and its first cell that is not a buffer,
counted on the final database: two on each of the 97 ``smp_*`` ports (194
cells), 109 on 67 of the 71 ``axi_*`` inputs, two on ``aresetn`` and one on
``rst_n``. The routed clock arrival against the tree stage's estimate and
the band's cut composition were recorded on the layouts with the same
clock routing and floorplan (Run record: stacked branch strips at the
outline goal, sections 8 and 10), and were not measured again here.

4 What was not checked
======================

- The top's sign-off times the branches by their Liberty views; flat
  timing, which reads the flow's own extraction, is the only check of the
  paths across the branch edge on the branches' netlists.
- The top's antenna check does not see the nets into the branch inputs,
  whose abstract has no gate area; the branch-edge diodes stand in.
- Power rests on the typical corner and zero-delay activity, so it is an
  estimate.
- The supply grid's 39 PDN-0110 warnings (TopMetal1 stubs in the row
  channels that overlap a TopMetal2 strap by less than a via) were read
  but not changed; the top's drop passes.

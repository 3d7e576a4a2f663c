.. ===========================================================================
.. release_1.1.rst  Release 1.1 run
.. ===========================================================================

==============================
Run record: release 1.1
==============================

1 Release run
=============

Release 1.1 is commit 435aeb1. Its release run is ``make signoff`` in a
clean clone at that commit, with an empty build folder and an empty HOME,
on the project's machine (15 cores, 48 GB), as for release 1.0 (Run
record: release 1.0). It started 2026-12-25T07:10:30Z, and ``make
signoff`` exited 2 after 4,632 s.

The changes since release 1.0 are the top's trunk sinks at the tree stage,
the ECO's near-limit buffers, its 0.10 ns hold margin and its electrical
round after the reroute (Run record: routed top, first sign-off and the timing
ECO, section 7), the ``TOP_OUTLINE`` switch for the goal outline (Run record: top
floorplans at the outline goal), and ``make signoff``, which now runs
every project check and takes the IR sum after the top's sign-off.

========================= ==================================================
step                      result
========================= ==================================================
``acq_branch`` flow       the layout signed off before: every flow figure
                          and the ECO's 7 cells and 6 nets equal
``acq_branch`` sign-off   SIGNOFF PASS: 29 passed; setup +0.335 ns, hold
                          +0.076 ns, IR 0.073% (VDD), 14.25 mW
``stilt_acq`` flow        placement as in release 1.0 (crossings 502 and
                          787); tree stage with 30 trunk sinks buffered;
                          routed with 0 DRC; flow figures routed -0.128 /
                          -0.118 ns, after the ECO (412 cells, 430 nets)
                          -0.061 / +0.024 ns, after its electrical round
                          (4 drivers, 12 nets) -0.061 / +0.024 ns and no
                          slew, capacitance or fanout miss
``stilt_acq`` sign-off    SIGNOFF OPEN: 29 passed; open goals (die area
                          only); setup +0.091 ns, hold +0.059 ns, clock
                          slew 45.7 ps (typ), port skew 0.362 ns (clk) and
                          0.294 ns (aclk), IR 0.102% (VSS), 73.32 mW, cell
                          area 581,903 um2
four-state, kit layer     PASS
scan shift                PASS: all 40 chains shift their full length
port results              PASS: 1,755 ``dmd_*`` changes and 4,096 map
                          reads, 0 differences, on the routed IHP netlists
                          and the sky130 reference
flat timing               FAIL: setup -0.061 ns at the slow corner in func
                          (``u_map.cand[61]`` to ``u_map.pair[42]``), on
                          the flow's extraction; hold passes everywhere
                          (fast +0.024 ns); the other five runs pass
view load test            PASS at both levels and three corners
IR across the levels      PASS: 0.158% (VDD) and 0.155% (VSS) of 2.5%,
                          from the sign-off drops of both levels
========================= ==================================================

``make signoff`` exited 2 because of the flat-timing failure, which stands
in signoff/pending as the project's row ``flat_timing``. Every other
project check ran after it and passed. The record check compared the
top's figures with runs/signoff.csv, written by ``signoff run --record`` on
the development build of commit 41543d3, and passed; the file was then
written again from this run's layout.

2 Stage times
=============

Stage times of the flow (build/LEVEL/reports/stage_times.txt)::

    top:                          branch:
    synth        12 s             synth        15 s
    floorplan     2 s             floorplan     2 s
    grid          2 s             grid          2 s
    place       116 s             place       123 s
    cts         332 s             cts         117 s
    groute      208 s             groute      103 s
    route      1519 s             route       669 s
    finish       34 s             finish       23 s
    gds           8 s             gds           5 s
    views        76 s             views        56 s

.. ===========================================================================
.. release_1.2.rst  Release 1.2 run
.. ===========================================================================

==============================
Run record: release 1.2
==============================

1 Release run
=============

Release 1.2 is commit a29ca1b. Its release run is ``make signoff`` in a
clean clone at that commit, with an empty build folder and an empty HOME,
on the project's machine (15 cores, 48 GB), as for release 1.1 (Run
record: release 1.1). It started 2026-12-25T12:23:42Z, and ``make
signoff`` exited 0 after 5,204 s, at 2026-12-25T13:50:26Z.

The changes since release 1.1 are the ECO's step that moves loads off hold
cells on setup paths (Run record: routed top, first sign-off and the
timing ECO, section 8) and the diodes at SRAM inputs on long nets (Run
record: routed branch, section 8). Both levels were built again from
global route on; the branch's new views took the top again from its
floorplan.

========================= ==================================================
step                      result
========================= ==================================================
``acq_branch`` flow       74 diodes at SRAM inputs; routed with 0 DRC; flow
                          figures routed +0.242 / -0.013 ns, after the ECO
                          (no hold cell on a setup path under the margin)
                          +0.246 / +0.053 ns; the layout of the development
                          build (equal DEF, netlist and views)
``acq_branch`` sign-off   SIGNOFF PASS: 29 passed; setup +0.285 ns, hold
                          +0.082 ns, IR 0.073% (VDD), 14.24 mW, cell area
                          397,020 um2
``stilt_acq`` flow        770 branch-edge and 269 SRAM input diodes;
                          crossings 510 and 780 after placement; routed
                          with 0 DRC; flow figures routed -0.020 / -0.329
                          ns; the ECO moved two loads ahead of their hold
                          cells and removed both cells (-0.010 ns), then
                          repaired (463 cells, 448 nets rerouted): +0.122 /
                          +0.056 ns; its electrical round changed 6 drivers
                          (12 nets) and left no slew, capacitance or fanout
                          miss
``stilt_acq`` sign-off    SIGNOFF OPEN: 29 passed; open goals (die area
                          only); setup +0.229 ns, hold +0.085 ns, clock
                          slew 56.7 ps (typ), port skew 0.343 ns (clk) and
                          0.330 ns (aclk), IR 0.151% (VDD), 73.82 mW, cell
                          area 587,027 um2
four-state, kit layer     PASS
scan shift                PASS: every chain shifts through its reported
                          length
port results              PASS: 1,755 ``dmd_*`` changes and 4,096 map
                          reads, 0 differences, on the routed IHP netlists
                          and the sky130 reference
flat timing               PASS at every corner and mode: setup +0.122 ns
                          (slow, ``func``), hold +0.041 ns (fast); model
                          error in ``func`` at the slow corner -0.160 to
                          +0.425 ns (setup), -0.065 to +0.242 ns (hold)
view load test            PASS at both levels and three corners
IR across the levels      PASS: 0.224% (VDD) and 0.174% (VSS) of 2.5%,
                          from the sign-off drops of both levels
========================= ==================================================

The record check compared both levels' figures with runs/signoff.csv,
written by ``signoff run --record`` on the development build of commit
a29ca1b's flow, and passed (16 and 18 figures). The lock check was not
applicable in the clean clone, whose folder has no lock beside it; it
passes in the working copy. The flow figures equal the development
build's at every stage.

This is the first release run in which ``make signoff`` exits 0. The
design is still not signed off: the top's die area misses its goal, as
listed in signoff/pending.

2 Stage times
=============

Stage times of the flow (build/LEVEL/reports/stage_times.txt)::

    top:                          branch:
    synth        15 s             synth        15 s
    floorplan     4 s             floorplan     2 s
    grid          3 s             grid          2 s
    place       151 s             place       114 s
    cts         347 s             cts         115 s
    groute      220 s             groute      156 s
    route      1411 s             route       901 s
    finish       43 s             finish       26 s
    gds          11 s             gds           5 s
    views        77 s             views        60 s

The top's layout picture (runs/stilt_acq_route.png) was drawn from this
run's GDS by flow/route_picture.py.

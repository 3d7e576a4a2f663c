.. ===========================================================================
.. release_1.0.rst  Release 1.0 runs
.. ===========================================================================

==============================
Run record: release 1.0
==============================

1 What a release run is
=======================

A release run is ``make signoff`` in a clean clone of the repository at
the release commit, with an empty build folder and an empty HOME, on the
project's machine (15 cores, 48 GB). It builds both levels from RTL to GDS
and their hand-off views, runs the whole sign-off of each level, and the
project's own checks (four-state simulation, kit layer, scan shift, port
results with the sky130 reference synthesis, flat timing, IR drop across
the levels, and the view load test of each level). The branch's sign-off
runs beside the top's flow, and the project's checks beside the top's
sign-off.

2 First run: commit b9b470c
===========================

Started 2026-12-25T01:01:20Z, ``make signoff`` exited 2 after 5,630 s.

========================= ==================================================
step                      result
========================= ==================================================
``acq_branch`` flow       the same layout as the branch signed off before
                          (every flow figure and the ECO's 7 cells equal)
``acq_branch`` sign-off   SIGNOFF PASS: 29 passed; setup +0.335 ns, hold
                          +0.076 ns
``stilt_acq`` flow        routed with 0 DRC; the flow's extraction read
                          setup -0.125 ns and hold -0.304 ns, and after the
                          ECO (149 cells, 158 nets rerouted, two antenna
                          rounds) +0.109 ns and -0.003 ns
``stilt_acq`` sign-off    SIGNOFF FAIL: 24 passed; failed antenna, slack and
                          record; open clocks, electrical and goals
project checks            four-state, kit layer, scan shift (40 chains),
                          port results and IR across the levels passed;
                          flat timing failed on hold at the fast corner
                          (-0.014 ns, netlist runs of func and shift)
========================= ==================================================

The top's sign-off read setup +0.262 ns and hold +0.024 ns, and its
antenna check passed. The three failures were the project's bookkeeping,
not the layout: the pending rows for slack and antenna had nothing left
under them, and ``record`` compared the new figures with those recorded
for the previous layout (setup -0.310 ns, cell area 601,784 um2). The rows
were removed, the remaining rows were given the new figures, and the
record was rewritten by ``signoff run signoff/stilt_acq.toml --only
placement,slack,antenna,record --record`` on that layout (commit 6b9034b).
This run's build folder was emptied when the second run started, so its
log is not kept; its figures above were read from the log during the run.

3 Second run: commit 6b9034b, the release
=========================================

Started 2026-12-25T02:38:32Z in a new clean clone; ``make signoff``
exited 2 after 5,716 s, at 2026-12-25T04:13:48Z.

========================= ==================================================
step                      result
========================= ==================================================
``acq_branch`` flow       the layout of the first run
``acq_branch`` sign-off   SIGNOFF PASS: 29 passed; setup +0.335 ns, hold
                          +0.076 ns, IR 0.073% (VDD), 14.25 mW
``stilt_acq`` flow        routed with 0 DRC; flow figures routed -0.125 /
                          -0.304 ns, after the ECO +0.109 / -0.003 ns
``stilt_acq`` sign-off    SIGNOFF OPEN: 27 passed; open clocks (clock slew
                          380.3 ps at typ, 5 of 4,123 pins), electrical
                          (slew 2.773 ns, 4 pins) and goals (die area);
                          setup +0.262 ns, hold +0.024 ns, IR 0.101% (VSS),
                          73.07 mW, port skew 0.367 ns (slow), cell area
                          577,993 um2
four-state, kit layer     PASS
scan shift                PASS: all 40 chains shift their full length
port results              PASS: 1,755 ``dmd_*`` changes and 4,096 map
                          reads, 0 differences, on the routed IHP netlists
                          and the sky130 reference
flat timing               FAIL: hold -0.014 ns at the fast corner in func
                          and shift (input ``axi_awaddr[4]`` to
                          ``req_waddr[4]_reg``), on the flow's extraction;
                          setup passes everywhere (func slow +0.109 ns)
IR across the levels      PASS: 1.040% (VDD) and 0.720% (VSS) of 2.5%; the
                          top's share is the project's own estimate at a
                          stated 70 mA, 0.968% (VDD), against sign-off's
                          0.080%, and was 0.086% on the previous layout;
                          the cause was not traced
view load test            not run: ``make signoff`` stops after the failing
                          flat-timing check
========================= ==================================================

The make target's exit status is 2 because of the flat-timing failure,
which stands in signoff/pending as the project's row ``flat_timing``.

The layouts are those of the first run: every flow figure of both levels
came out equal, as the flow repeats exactly at its fixed thread count.

Stage times of the flow (build/LEVEL/reports/stage_times.txt)::

    top:
    synth 15 s
    floorplan 3 s
    grid 3 s
    place 142 s
    cts 363 s
    groute 253 s
    route 1915 s
    finish 41 s
    gds 10 s
    views_slow 24 s
    views_typ 26 s
    views_fast 24 s
    views_lef 5 s
    views_sdc_func 11 s
    views_sdc_shift 11 s
    views_check_slow 5 s
    views_check_typ 5 s
    views_check_fast 6 s
    branch:
    synth 16 s
    floorplan 3 s
    grid 1 s
    place 132 s
    cts 138 s
    groute 99 s
    route 797 s
    finish 25 s
    gds 6 s
    views_slow 13 s
    views_typ 13 s
    views_fast 13 s
    views_lef 3 s
    views_sdc_func 6 s
    views_sdc_shift 9 s
    views_check_slow 5 s
    views_check_typ 5 s
    views_check_fast 4 s


.. ===========================================================================
.. release_2.1.rst  Release 2.1 run
.. ===========================================================================

==============================
Run record: release 2.1
==============================

1 Changes
=========

Release 2.1 mends five faults that directed simulation of the top at
``SWEEP_LANES`` = 2 and 8 and a reading of the view step found in release
2.0 (design review, section 8). Four are RTL changes in the top's own
modules, made after RTL freeze for the failing cases below. The branch's
RTL, floorplan and flow are those of release 2.0.

===== ====================================== ====================================
fault failing case in release 2.0            change
===== ====================================== ====================================
V1    START 3 to 5 edges after the top       A START or STOP drops every map
      captured a beat of the final dwell's   operation in flight (``map_ctrl``).
      sweep: the next acquisition reported
      and handed off to the aborted dwell's
      entry (PEAK_VALUE 2,102,293 on an
      all-zero map).
V2    ``dmd_freq`` walked 166 to 276 bin per The mean phase step moves into fll at
      second while every NCO held the tone.  each update, with the remainder
                                             carried (``track_loop``;
                                             specification, section 5).
V3    ``dmd_freq`` at the hand-off strobe    ``dmd_freq`` takes a copy of fll
      carried an update filtered at B+41.    made with the NCO control word.
V4    ``axi_bvalid`` and ``axi_rvalid``      Their reset asserts as ``aresetn``
      stayed high for two ``aclk`` edges     falls and is released through two
      after ``aresetn`` fell.                stages (``stilt_acq``,
                                             ``axi_slave``).
V5    The top's abstract obstructed Metal1   The view step cuts the keep-out out
      to Metal5 over the fuse-bank keep-out. of Metal1 to Metal5 and writes an
                                             OVERLAP outline (flow/views.tcl,
                                             checked by scripts/check_abstract.py).
===== ====================================== ====================================

Each of V1 to V4 has a check in the testbench that fails on release 2.0's
RTL (8 of the 12 runs fail there) and passes now (design review, section
8, names them). The expected files were generated again from the model,
whose loop follows the new section 5. V5's check fails on six bad inputs
in tests/cases, one of them in the form of release 2.0's abstract.

2 Layout runs
=============

The branch was laid out once from an empty build folder, with release
2.0's flow and RTL, and the top four times. Setup is the flow's worst
slack in ``func`` at the slow corner, TNS its total, hold at the fast
corner.

=============================== ============ ============ ==================
top run                         tree stage   global route outcome
=============================== ============ ============ ==================
A: seed selected by the         -0.878 ns,   -1.454 ns,   stopped at global
decision (before 2a184ef)       TNS -163.1   TNS -307.3   route
B: 2a184ef                      -0.817 ns,   --           stopped at global
                                TNS -6.99                 route
C: ba0da08                      -0.051 ns,   +0.015 ns    routed, ECO still
                                TNS -0.051   after repair running at landing
                                             (48 iter.)
F: 2d54ff4 (outer row channels  -0.353 ns,   +0.241 ns    routed, ECO at
blocked, diodes beside the      TNS -1.707   after repair -0.015 ns, 0 DRC
strips' pins)                                (6 iter.)
=============================== ============ ============ ==================

In run A the neighbor check's acceptance selected the seed in fll, in
every pll_b and in corr (about 230 registers). The repair strung chains of
``rebuffer`` cells on that net and left -0.88 ns on 231 endpoints, all in
``u_track``. Since the loop gate opens with tracking low only for the
hand-off, 2a184ef selects the seed by ``tracking``, a register. In run B
two paths were left: the acceptance into the loop gate's enable (-0.82 ns)
and the LOOP_GAIN write through ``ki``, the 34-bit shift and the remainder
add into ``common_step`` (-0.38 ns). In ba0da08 the gate opens at every
decision and the remainder's carry moves to the filter cycle. The bench is
unchanged by both.

The floorplan sizes the top's die from its cell area, and the loop filter
grew, so run C's die is 4,021.92 x 2,010.96 um (8,087,920 um2, inside the
goal) against 4,014.24 x 2,007.18 um. Its placed top passes the floorplan
check, but crosses the band 759 times (713 in release 2.0, 961 allowed)
and the second map channel 222 times (179). Its first global route
needed 48 iterations to reach no overflow (607 at the first, about 300 at
the 30th), so the stage took 1,387 s against release 2.0's 134 s. Detailed
routing took eight passes to reach no violation (27,808, 12,606, 12,402,
984, 202, 97, 9, 9, 0; the last nine Metal5 and Metal3 shorts cleared in
the stubborn-tiles pass), and the routes after the two antenna rounds (78
and 4 nets given diodes) needed twelve and seven passes. Release 2.0's first pass reached no violation
at its sixth iteration.

Routed, run C read::

    FIGURES route      setup -0.729 ns  tns -9.756 ns  hold -0.124 ns
    FIGURES eco_hold   setup -0.064 ns  tns -0.064 ns  hold 0.100 ns
    FIGURES eco_repair setup -0.302 ns  tns -1.060 ns  hold 0.100 ns
    legalized 623 cells, farthest move 1105.8 um
    FIGURES eco_legal  setup -0.426 ns  tns -2.130 ns  hold 0.100 ns

Release 2.0's ECO legalized its repairs with setup -0.110 ns. Here one
cell moved 1.1 mm to find room, which points at a full region around the
repaired paths; where it is was not read. The ECO's reroute of 645 nets
started at 20,600 violations and reached none after about 35 minutes;
its antenna round was still routing when the session ended, so run C has
no ECO figure and was not signed off.

3 Congestion at the row channels' mouths
========================================

Release 2.0's placement was made again from commit dfa2c1f (4 threads, a
scratch build folder), and each placement was given a three-iteration
global route with the clock ideal and the branch-edge diodes in place:

=============================== ============ ==================================
placement                       overflow     where
=============================== ============ ==================================
release 2.0 (dfa2c1f)           2            --
run C                           154          x 2,800 to 2,950 um, y 450 to 600
                                             um (south row channel's mouth)
D: last 160 um of the outer     32           the same mouth
row channels blocked
E: outer row channels blocked   12           x 2,900 to 2,950 um, y 950 to
                                             1,050 um (middle channel's mouth)
E, clock tree built             80           the middle channel's mouth
=============================== ============ ==================================

In run C the placer had put registers that drive the branches' inputs
(``cfg_data``, ``cfg_addr``, ``cfg_valid``, ``nco_freq``,
``u_psum.data_q``, ``u_regs.slope``) into the south row channel, under
its 10% cap over the channel's length but packed toward the band. The
strips have no pins on their long edges, so an outer channel serves only
the cells placed in it. In D the registers moved west along the channel
and the overflow stayed at its mouth. Commit 2d54ff4 blocks both outer
channels, and the middle one keeps the clock trunk and the few nets
between the west column and the band.

E's full global route stood at 17 overflows after 51 iterations and was
stopped. The middle channel's east end held 41 branch-edge diodes (23 in
release 2.0). The flow put each diode above the strip that holds its pin,
as for the two-row outline's north and south pins, but the stacked
strips' pins are on their east and west edges, so the diodes of up to
240 um of pins gathered at the channel mouths, with their wires along the
band's edge. Commit 2d54ff4 puts each one beside its pin, just outside
the strip's edge.

4 Run F
=======

Run F is the development build of commit 2d54ff4 (d3d501a changes only
signoff/pending), with the branch of release 2.0 rebuilt to the same
views byte for byte. Its placed top passes the floorplan check (band 746
of 961, map channels 175 and 221 of 355, 51.2% of the area left). The
route stage ran beside the branch's route and sign-off, so its time is
not comparable with release 2.0's.

=================== ============ ============ ==========================
stage               run C        run F        release 2.0 (release run)
=================== ============ ============ ==========================
place               -1.482 ns    +0.101 ns    --
clock tree          -0.051 ns    -0.353 ns    --
global route        48 iter.,    6 iter.,     134 s
                    1,387 s      295 s
repaired            +0.015 ns    +0.241 ns    --
routed              -0.729 ns,   -0.425 ns,   -0.075 ns, hold -0.121 ns
                    hold -0.124  hold -0.372
ECO, legalized      -0.426 ns    -0.275 ns    -0.110 ns
ECO, rerouted       --           -0.346 ns    --
ECO, late sizing    --           -0.015 ns,   +0.040 ns, hold +0.074 ns
                                 hold +0.076
=================== ============ ============ ==========================

The first detailed route reached no violation at its tenth iteration
(20,774, 8,919, 7,674, 267, 4, then one until the stubborn-tiles pass),
and its antenna rounds gave 129 and 7 nets diodes. The ECO's setup
repair read::

    FIGURES eco_hold   setup -0.189 ns  tns -0.189 ns  hold 0.100 ns
    FIGURES eco_repair setup -0.275 ns  tns -0.275 ns  hold 0.100 ns
    legalized 746 cells, farthest move 967.2 um
    FIGURES eco        setup -0.346 ns  tns -0.346 ns  hold 0.076 ns
    FIGURES eco_sized  setup 0.083 ns  tns 0.000 ns  hold 0.076 ns
    FIGURES eco_late   setup -0.015 ns  tns -0.015 ns  hold 0.076 ns

The routed misses before the ECO were the configuration clock gate's
enable (a chain from the AXI strip at y 30 um through y 888 and 374 um
to the gate at y 832 um, -0.425 ns) and the map's candidate tree between
the two map channels (-0.24 ns). Legalization again moved one cell
close to a millimetre. Which cell it was was not read; repeaters that
repair plans over a strip and that can no longer go into an outer
channel would move that far, but this was not checked.

5 Channel supply straps
=======================

Run F's first top sign-off failed its IR check alone: a VDD drop of
2.75% (1.0% allowed) at x 1,543 um in the middle row channel. The grid
had cut that channel's VDD TopMetal2 strap to 2.00 um on the channel's
south edge (y 993.00 to 995.00 um), where it overlaps none of the
channel's TopMetal1 stubs, so the channel's cells took VDD along the
Metal1 rails from its ends. In release 2.0 the same strap was 4.00 um
wide at y 1,008 to 1,012 um; the channel grew by one row in release 2.1.
The finish stage now adds, for each channel and net without a strap
across its stubs, a TopMetal2 strap in the widest free part of the stubs'
span with a via on every TopMetal1 shape of the net that it crosses
(fa48cc2): VDD at y 997.00 to 999.48 um in the middle channel (54 vias)
and VSS at y 495.16 to 498.00 um in the south channel (53 vias). Its
first version took a via whose 3.21 um TopMetal2 pad stood out of the
2.48 um strap, and sign-off's DRC read 214 TM2.a and 188 TM2.b
violations there; 603f808 takes the 2.0 um via. The drop fell to 0.20%
(VDD) and 0.11% (VSS) on the first version.

6 Late round: drivers without a larger size
===========================================

Run F's late round sized up the paths under 0.05 ns of routed setup, but
flat timing, on the flow's extraction, still read -0.015 ns on the
configuration clock gate's enable::

    FIGURES eco        setup -0.346 ns  tns -0.346 ns  hold 0.076 ns
    FIGURES eco_sized  setup 0.083 ns  tns 0.000 ns  hold 0.076 ns
    FIGURES eco_late   setup -0.015 ns  tns -0.015 ns  hold 0.076 ns

The path's last cell, the ``sg13g2_nand3_1`` ``_44322_``, drove the
gate's enable 471 um away (125 fF, 1.75 ns of slew, 1.53 ns of delay),
and the kit has no larger NAND3. Sizing could only work upstream, on a
buffer whose new net the timer saw without wire. Commit 7ec5271 buffers,
on each path under the margin, every net over 100 um whose driver is a
logic cell at its largest size, with an ``sg13g2_buf_4`` beside the
driver that takes every load. A round that buffers sizes nothing, since
the buffered net keeps its long extracted wire in the timer until it is
routed again, and a round that still leaves routed setup under zero is
followed by one more. Applied by hand to run F's ECO database, with the
reroute left out, the procedure chose that one net and nothing else.

The development build's route stage was run again from run F's global
route with 7ec5271 (7,414 s, beside the release run). It
is run F's up to the late round, which buffered the enable and mended
12 slew and capacitance misses as before (13 cells, 35 nets rerouted)::

    round 1: fixed-size drivers buffered on paths under the margin: 1
    after the reroute: 13 cells changed, farthest move 9.5 um
    FIGURES eco_late   setup 0.090 ns  tns 0.000 ns  hold 0.076 ns

No second round ran.

The ECO's repair was repeated up to its legalization in a scratch session
on the routed database, with the same extraction and the legalizer's
moves printed. It gives the same figures as the route stage (746 cells,
farthest 967.2 um). The eight moves over 870 um are ``sg13g2_buf_8``
repeaters (``wire12743`` to ``wire12746`` and ``wire13481`` to
``wire13484``) on four repeater chains between the west column and the
band. Design repair planned them on straight lines over the branch
strips, and the legalizer put each at the strip's nearest end, at x 33 um
or x 2,945 to 2,964 um. The second repair round then placed a second
repeater beside each one. The next moves are 272 um and under 131 um.

7 Release run
=============

The release run is ``make signoff`` (8 flow threads) in a clean clone of
commit 6b134c3, with an empty build folder and an empty HOME, on the
project's machine. It started at 2026-12-27T07:47:50Z and exited 0 after
14,843 s, at 11:55:13Z, with no failed step. Beside it ran the
development build's route stage of section 6 and CI. Its branch views
equal the development build's byte for byte, and so do the top's
synthesis netlist, placement, tree, global route and ECO databases.

========================= ==================================================
step                      result
========================= ==================================================
``acq_branch`` flow       route stage 1,840 s; the views equal release
                          2.0's
``acq_branch`` sign-off   SIGNOFF OPEN, 28 passed, open: mutants. Setup
                          +0.347 ns, hold +0.075 ns, IR 0.065% (VSS),
                          14.00 mW; control mutants 13 of 20 with mutant
                          103 undecided, under its tool row
``stilt_acq`` flow        route stage 7,306 s; ECO as in section 6, routed
                          setup +0.090 ns, hold +0.076 ns, 0 DRC
``stilt_acq`` sign-off    SIGNOFF OPEN, 29 passed, open: levels (the
                          branch's report says OPEN). Setup +0.200 ns
                          (``u_map.pair[78]`` to ``u_map.best[40]``), hold
                          +0.104 ns, port skew 0.275 ns (``clk``) and
                          0.112 ns (``aclk``), clock slew 52.6 ps, IR
                          0.213% (VDD) and 0.114% (VSS), 72.31 mW, DRC and
                          LVS clean, mutants 27 of 30 and 19 of 20,
                          coverage 100% and 99.9%, record and goals passed
flat timing               PASS at every corner and mode: setup +0.022 ns
                          at func/slow (inside ``u_branch2``), hold
                          +0.043 ns (fast), every net annotated
port results              PASS: 1,757 ``dmd_*`` changes and 4,096 map
                          reads against the model, 0 differences
scan shift, four-state,   PASS
kit layer
floorplan check           PASS at both placed levels: top 51.2% of the
                          area left, band 746 of 961
view load test            PASS at both levels and three corners, and the
                          top's abstract passes scripts/check_abstract.py
IR across the levels      PASS: 0.179% (VSS) and 0.268% (VDD) of 2.5%
CI                        ``.ci/run`` in a clean clone of 6b134c3 with an
                          empty HOME: CI: PASS in 2,305 s; the branch's
                          mutants check read 13 of 20 there (listed,
                          SIGNOFF PARTIAL). In local CI of a221a39 it
                          proved mutant 103 (14 of 20) and noted that the
                          pending row can go
========================= ==================================================

The top's sign-off setup rose from +0.030 ns on run F's layout, where
its worst path ended at the configuration clock gate's enable, to
+0.200 ns on a path of the map's candidate tree.
Its record check passed against the figures recorded from run F (the
slack bound is 0.174 ns). A second top sign-off of the release run's
build, with ``--record``, gave the same verdict and figures and wrote them
to runs/signoff.csv. The branch's sign-off run of
the previous build proved mutant 103 equivalent (14 of 20) and this one
did not, so neither level reads SIGNOFF PASS while the tool row stands.

8 Not checked
=============

- Neither level reads SIGNOFF PASS in the release run. The branch's
  mutants check is open under its tool row (mutant 103 undecided), and
  the top's levels check is open because of it.
- The repeaters that design repair plans over the strips are legalized at
  the strips' ends (section 6). The flow does not keep them off the
  strips, and run C's moves were not traced.
- The bench's checks of the five faults do not repeat the failing cases
  word for word (README, State).
- The branch's six surviving control mutants, and mutant 103 where its
  proof times out, were judged unobservable by reading and by simulating
  each against the unmutated design with stimulus aimed at it (a STOP
  while the branch waits for its first sample, START during a transform
  or sweep, a core reset during a sweep, map reads after a STOP), not by
  proof. No stimulus at the top's ports told any of them apart.

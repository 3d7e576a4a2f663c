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
2.0's flow and RTL, and the top three times. Setup is the flow's worst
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
the route after its first antenna round (22 nets) stood at 75 violations
at 2026-12-27T00:07Z, when this record was written, so release 2.1's
layout has no ECO figure and no sign-off yet.

3 Sign-off
==========

Release 2.1's top is not signed off. What ran on release 2.1 is:

========================= ==================================================
step                      result
========================= ==================================================
``acq_branch`` sign-off   SIGNOFF FAIL on mutants alone (control 13 of 20,
                          14 needed), every other check passed, record
                          included: setup +0.347 ns, hold +0.075 ns, the
                          figures of release 2.0; the row is now listed
                          (signoff/pending), which makes it SIGNOFF OPEN
``stilt_acq`` sources     ``signoff run --only lock,design,bench,coverage,
                          mutants``: all passed (bench 16 of 16, coverage
                          with the two listed exclusions, mutants 27 of 30
                          and 19 of 20)
crossings of the placed   ``signoff run --only crossings`` on the placed
top                       database of run A: passed, the
                          response valids' synchronizer taken as a reset
                          chain of ``aresetn``
abstract keep-out         the new abstract of the grid-stage database
                          passes scripts/check_abstract.py (5 obstructions
                          cut into 10)
CI                        ``.ci/run`` in a clean clone of b57f9c2 with an
                          empty HOME: CI: PASS
========================= ==================================================

4 Not checked
=============

- No sign-off, flat timing, port results, scan shift, IR across the
  levels or view load test ran on release 2.1's layout, which was not
  finished. The figures of the README's results table are release
  2.0's.
- The ECO's 1.1 mm legalization move and the band's higher crossing
  count were not traced to a place or a cause.
- In release 2.1's grid the VDD TopMetal2 strap of the middle row channel
  is 2.00 um wide at y 994.00 um, on the channel's south edge, where
  release 2.0's was 4.00 um wide at the channel's centre (read from the
  placed DEF); its cause in the grid script and its effect on IR drop
  were not examined.
- The bench's checks of the five faults do not repeat the failing cases
  word for word (README, State).
- The branch's seven surviving control mutants were judged unobservable
  by reading and by simulating each on the bench, not by proof.

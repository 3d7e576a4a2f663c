.. ===========================================================================
.. release_2.2.rst  Release 2.2 run
.. ===========================================================================

==============================
Run record: release 2.2
==============================

1 Changes
=========

Release 2.2 mends an antenna fault of release 2.1's layout (design review,
section 9, A1). Measured on the top's GDS with the metal and gates inside
its macros, by the kit's antenna deck read strictly (a diode or a driver
counts only from the layer that joins it to the gate), the top net
``net10126`` into ``u_branch2/cfg_data[3]`` reached a ratio of 898 on
Metal4 against 200. OpenROAD's antenna check and sign-off's do not see
the gates and wires inside a branch, and the kit's own deck gives a gate
credit for a driver or diode anywhere on its net. RTL, floorplans and
constraints are release 2.1's.

======================================= =====================================
change                                  where
======================================= =====================================
An ``sg13g2_antennanp`` beside each     flow/route.tcl, global route step
gate that an input port drives, at both
levels (each level is a hardened block
to its parent, and neither abstract
carries antenna values)
One beside every SRAM input, at both    flow/route.tcl
levels (before: only on nets that span
over 150 um), since an SRAM's own wire
takes up to 41% of the limit
The top's diodes beside each branch     flow/route.tcl
input and each gate that a branch
drives, and the ones above, take clock
nets as well as signal nets
The ECO's late round repairs hold after flow/eco.tcl (A2, section 3)
its changes, and a round follows while
routed hold is under zero
``make gds-antenna``: the kit's deck,   scripts/gds_antenna.sh,
made strict at run time, on both        scripts/antenna_report.py,
levels' GDS; every item fails. It runs  scripts/postroute.mk; bad inputs in
in ``make signoff`` beside the top's    tests/cases/gds_antenna_bad, run by CI
sign-off
======================================= =====================================

The strict deck is the kit's antenna deck with three edits made by sed
in the build folder: the net-wide diode flag is 0, so every gate is held
to Ant.b's limit, and each layer's area counts unless a diode or driver
(any source or drain area over 0.16 um2) lies in the part of the net that
that layer and those below it join. The check fails if any edit does not
take exactly once, if the kit's deck or the GDS is missing, if KLayout
fails, or if the report lacks any of the deck's 31 rules.

Its bad inputs are four layouts written at run time around one
``sg13g2_inv_1`` from the kit's cell library: 600 um of Metal1 on the
input fails (ratio 819.7 on Metal1); the same wire with an
``sg13g2_antennanp`` that only a Metal2 bridge joins fails as well, while
the kit's own deck passes it; 10 um of Metal1, and the long wire run onto
the diode's Metal1 pin, pass. Three bad reports (too few rules, truncated,
missing) and a missing kit deck fail too.

2 Runs
======

The build folder was emptied at the start of the session (a new machine).
The branch was laid out once, with commit 3cbbcfc, and the top twice:
run 1 with 3cbbcfc and run 2 with commit 6029436, which changes only the
ECO's late round. The branch's route stage was run again with 6029436
and wrote the same databases, GDS and views byte for byte (sha256 of
each), so its sign-off of 3cbbcfc stands for 6029436. Setup is the flow's
worst slack in ``func`` at the slow corner, hold at the fast corner; all
runs at 8 flow threads.

=========================== ============ ============ ============ =================
stage                       branch       top, run 1   top, run 2   note
                            (3cbbcfc)    (3cbbcfc)    (6029436)
=========================== ============ ============ ============ =================
place                       -0.027 ns    -0.048 ns    as run 1     top: release 2.1's
                                                                   floorplan, new
                                                                   branch views
clock tree                  -0.027 ns,   -0.268 ns,   as run 1
                            hold +0.093  hold +0.073
global route                0 iter.,     5 iter.,     as run 1     no overflow
                            103 s        162 s
repaired at global route    -0.709 ns    -0.221 ns    as run 1
routed (first detailed      -0.098 ns,   -0.572 ns,   as run 1     0 DRC
route)                      hold -0.060  hold -0.333
ECO, rerouted               +0.088 ns,   -0.239 ns,   as run 1     0 DRC
                            hold +0.004  hold +0.040
ECO, late round             --           +0.093 ns,   +0.093 ns,   0 DRC
                                         hold -0.049  hold +0.040
route stage time            574 s        3,096 s      3,201 s
sign-off setup, hold        +0.386 ns,   +0.263 ns,   +0.264 ns,   fast corner for
                            +0.009 ns    -0.008 ns    +0.076 ns    hold
=========================== ============ ============ ============ =================

Diodes placed before global route, with the distance from each to the
nearest other pin of its net on the global-route database (legalization
moves them off the spots that the flow gives):

=========== ================================= ======= =================
level       diodes                            count   distance median,
                                                      90%, max (um)
=========== ================================= ======= =================
acq_branch  beside gates of input ports       107     13.6, 34.1, 45.2
acq_branch  beside SRAM inputs                724     5.6, 22.7, 53.7
stilt_acq   beside branch inputs and gates    774     20.2, 33.0, 427.1
            that branches drive
stilt_acq   beside gates of input ports       210     21.4, 36.7, 62.6
stilt_acq   beside SRAM inputs                1,136   9.6, 22.8, 108.3
=========== ================================= ======= =================

The top's 427.1 um is ``edge_diode_730`` on ``net8808``, whose nearest
pin is now the input of a repair buffer (``place8641``): design repair at
global route split the net after the diodes were placed. Which gate the
diode was placed for was not traced.

3 Late round and hold (A2)
==========================

Run 1's top read, in the route stage::

    FIGURES route      setup -0.572 ns  tns -0.980 ns  hold -0.333 ns
    FIGURES eco_repair setup -0.188 ns  tns -0.188 ns  hold 0.100 ns
    legalized 776 cells, farthest move 995.3 um
    FIGURES eco        setup -0.239 ns  tns -0.239 ns  hold 0.040 ns
    round 1: fixed-size drivers buffered on paths under the margin: 2
    after the reroute: 14 cells changed, farthest move 276.1 um
    FIGURES eco_late   setup 0.093 ns  tns 0.000 ns  hold -0.049 ns

The late round's electrical step sized 12 drivers up, among them
``_34682_`` from ``sg13g2_inv_1`` to ``sg13g2_inv_2`` for its 218 fF net,
and buffered two nets of fixed-size drivers (587 and 280 um). Sign-off of
run 1 failed its slack check on hold alone: -0.0076 ns at the fast
corner in ``func`` and ``shift``, from ``u_map.g_bank[3].read_reg[30]_reg``
through ``_34682_`` and ``_35250_`` to ``u_map.s3_half[126]_reg``. The
round had repaired nothing for hold. Commit 6029436 runs
``repair_timing -hold`` at 0.03 ns after each late round's changes, below
the +0.040 ns that the ECO's routed hold read before the round, and lets
a second round follow while routed hold is under zero.

Run 2 is run 1 up to the late round, figure for figure. There the hold
repair added one buffer, and the round read::

    round 1: fixed-size drivers buffered on paths under the margin: 2
    FIGURES eco_late_hold setup 0.089 ns  tns 0.000 ns  hold 0.040 ns
    after the reroute: 15 cells changed, farthest move 276.1 um
    FIGURES eco_late   setup 0.093 ns  tns 0.000 ns  hold 0.040 ns

Its sign-off reads hold +0.076 ns at the fast corner, on ``loop_freq[25]``
to ``dmd_freq[25]``, and passes its slack check (42 of 42).

4 GDS antenna check
===================

``make gds-antenna`` read both levels' GDS at 4 threads. The branch's
took 336 s (by hand on the branch of 3cbbcfc) and 420 s (in the step),
with no item. The top's took 1,188 s on run 2 and reads::

    Ant.b_Metal4: 4 gate shapes, worst ratio 200.2 against 200 at x 3162.26 y 951.60 um
      x 3162.26 y 951.60 um  Ant.b_Metal4  ratio 200.2
      x 3161.99 y 950.00 um  Ant.b_Metal4  ratio 200.2
      x 3058.79 y 709.57 um  Ant.b_Metal4  ratio 200.1
      x 3058.79 y 708.02 um  Ant.b_Metal4  ratio 200.1
    FAIL gds antenna stilt_acq: 16 items on 4 gate shapes in 4 rules

(the same items at Metal5, TopMetal1 and TopMetal2, whose sums include
Metal4's). Run 1's top read the same four gate shapes and ratios. The
shapes are the two transistors' gates of one input of
``u_map.pair[19]_reg`` (``sg13g2_sdfrbp_1``) and of one input of
``_40406_`` (``sg13g2_a21oi_1``), found on the final database by the
shapes' places. Metal4 gives almost all of each ratio (169.6 and 198.3).
Of the cells' data inputs in the final DEF (the clock pin's net was not
read), two nets carry long Metal4 runs, both two-pin nets of design
repair's repeaters; the other inputs carry none, except ``net9691`` on
``_40406_/A2`` with 33.6 um among nine gates. The gates are taken to lie
on these two nets, which their ratios fit, but the nets were not traced
from the shapes:

=============== =================================== ============================
net             pins                                routed length (um)
=============== =================================== ============================
``net7352``     ``u_map.pair[19]_reg/D``,           Metal2 39.5, Metal3 12.0,
                ``place7352/X`` (``sg13g2_buf_8``)  Metal4 342.8, Metal5 4.2
``net9023``     ``_40406_/B1``,                     Metal2 0.4, Metal3 93.0,
                ``place9023/X`` (``sg13g2_buf_1``)  Metal4 580.0, Metal5 4.3
=============== =================================== ============================

The strict reading finds no source or drain area in the part of each net
that Metal1 to Metal4 join to the gate, so each driver would join its
net only through the short Metal5 piece; where that piece lies was not
read. The fault of release 2.1, 898 on the net into
``u_branch2/cfg_data[3]``, is gone, and no net into a branch input or an
SRAM input is marked.

OpenROAD's ``check_antennas`` passes both nets. On run 1's final
database, ``repair_antennas`` with a 30% ratio margin (a scratch session,
flow/eco.tcl unchanged) added no diode anywhere at the top, nor in the
branch, so the flow has no step that acts on such nets. They are listed
in signoff/pending as ``gds_antenna_stilt_acq`` and ``make signoff``
lists ``gds-antenna`` among its failed steps.

5 Sign-off and project checks
=============================

The steps of ``make signoff`` after the flow were run one by one on the
build (8 flow threads, sign-off at ``-j 8`` for the top and 7 for the
branch): the branch's sign-off beside the top's first flow, then the
top's sign-off, the project's checks and ``make gds-antenna`` side by side
on run 2, then ``make ir-levels``.

========================= ==================================================
step                      result
========================= ==================================================
``acq_branch`` sign-off   SIGNOFF PASS, 30 passed. Setup +0.386 ns
                          (``u_wipe.wiped_q[7]`` to
                          ``u_wipe.cross_product[23]``), hold +0.009 ns
                          (fast, ``smp_valid`` to ``sample_valid``), port
                          skew 0.409 ns, clock slew 100.4 ps, IR 0.065%
                          (VSS), 13.99 mW; mutants 26 of 30 and 14 of 20,
                          mutant 103 proved equivalent; record passed
``stilt_acq`` sign-off 1  30 passed, failed: record. Setup +0.264 ns
                          (``u_peak.pair_sum_q[23]`` to the enable of
                          ``u_track.u_result_gate``), hold +0.076 ns (fast,
                          ``loop_freq[25]`` to ``dmd_freq[25]``), port skew
                          0.297 ns (``clk``) and 0.112 ns (``aclk``), clock
                          slew 54.6 ps, IR 0.210% (VDD) and 0.162% (VSS),
                          72.35 mW, DRC and LVS clean, mutants 27 of 30 and
                          19 of 20, coverage 100% and 99.9%, levels and
                          goals passed. The record check read 18 excepted
                          endpoints against 14 recorded (and 27,354 timed
                          against 27,352). The reset ports ``rst_n`` and
                          ``aresetn``, which the SDC's two exceptions
                          name, each drive one diode more; counted once
                          under each exception, their pins give the four
                          (inferred from the counts, not read from a list)
record of two counts      ``signoff run --record --only
                          constrained,exceptions`` wrote
                          excepted_endpoints 18 and timed_endpoints 27,354
                          to runs/signoff.csv; the other recorded figures
                          stay release 2.1's
``stilt_acq`` sign-off 2  SIGNOFF PASS, 31 passed, record included; the
                          same setup, hold, IR, power and mutant figures
flat timing               PASS at every corner and mode: setup +0.088 ns at
                          func/slow (inside ``u_branch0``), hold +0.038 ns
                          (fast), every net annotated
port results              PASS: 1,757 ``dmd_*`` changes and 4,096 map
                          reads against the model, 0 differences
scan shift, four-state    PASS, and the kit layer check too
floorplan check           PASS at both placed levels: top 51.2% of the
                          area left, band 751 of 961, channels 180 and 222
                          of 355, west edge 106 of 126
view load test            PASS at both levels and three corners, and the
                          top's abstract passes scripts/check_abstract.py
GDS antenna               branch PASS; top FAIL, two gates at 200.2 and
                          200.1 against 200 (section 4)
IR across the levels      PASS: 0.227% (VSS) and 0.267% (VDD) of 2.5%
CI                        ``.ci/run`` in a clean clone of 3cbbcfc with an
                          empty HOME: CI: PASS in 1,563 s, the GDS antenna
                          check's bad inputs included. Later
                          commits change flow/eco.tcl, which CI does not
                          run, signoff/pending and documents
========================= ==================================================

The sign-off that ran beside the first route stage of run 2 was stopped
when run 1's hold miss was read; run 1's top GDS was read by the GDS
antenna check by hand (section 4).

6 Not checked
=============

- Release 2.2 has no release run in a clean clone, and ``signoff run
  --release`` was not run on it. The build folder started empty and
  every stage ran from committed files, but the steps after the flow were
  run one by one, not by ``make signoff``.
- runs/signoff.csv holds release 2.1's figures but for the two endpoint
  counts; this build's setup, hold, power, cell area and wire length lie
  within the record's bounds of them and were not written.
- The two gates of section 4 stay over the limit. Which input of each
  cell carries them, and which layer joins each driver, was not traced.
- The diodes are placed before global route and legalized; design repair
  at global route can then split a net so that a diode no longer sits
  beside a gate that it was placed for (``edge_diode_730``, 427 um from
  the nearest pin of its net). No check ties each gate to a diode;
  ``make gds-antenna`` judges the result.
- The ECO's legalization moved a cell 995.3 um at the top; which cell was
  not traced in this build.

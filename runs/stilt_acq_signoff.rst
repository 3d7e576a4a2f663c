.. ===========================================================================
.. stilt_acq_signoff.rst  Routed top through sign-off and ECO
.. ===========================================================================

===========================================================
Run record: routed top, first sign-off and the timing ECO
===========================================================

1 What was run
==============

The branch was rebuilt from commit 021b77e with ``make final views
LEVEL=acq_branch`` at eight threads. Every output came out byte for byte
as before (the GDS stage found its input unchanged), and ``signoff run
signoff/acq_branch.toml --record`` gave SIGNOFF PASS with the same figures
as runs/signoff.csv already held (setup +0.209 ns, hold +0.011 ns).

``make final LEVEL=stilt_acq`` then built the top through make for the
first time on the floorplan of runs/stilt_acq_route.rst, on the routed
branch's views. The flow reproduced the scratch run exactly::

    FIGURES groute     setup -1.352 ns  tns -311.651 ns  hold -0.517 ns
    FIGURES repaired   setup -0.116 ns  tns -0.226 ns  hold 0.087 ns
    FIGURES groute overflow markers 0
    FIGURES antenna    setup -0.110 ns  tns -0.210 ns  hold 0.087 ns
    FIGURES route drc 0
    [INFO ANT-0002] Found 0 net violations.

Stage times were 76 s (placement), 359 s (clock tree), 885 s (global
route) and about 14 minutes of detailed route.

2 First sign-off of the top
===========================

``signoff run signoff/stilt_acq.toml -j 8`` on that layout took 22 minutes
(DRC 1,286 s of it) and gave SIGNOFF FAIL. DRC, LVS, routing, antenna,
grid, IR, equivalence, crossings, bench, gate simulation, coverage,
mutants and levels passed. A second whole run on the same layout, with
``--record`` and with the misses listed in signoff/pending, gave SIGNOFF
OPEN (27 passed, open: slack, clocks, electrical). The misses::

    fail setup/func/slow_1p08V_125C: -0.2716 ns, req_raddr[6]_reg/Q to rdata[14]_reg/D; 5 of 9232 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.17402 ns, u_map.g_bank[0].u_bank.din[0]_reg/Q to u_map.g_bank[0].u_bank.u_macro/A_DIN[0]; 12 of 9227 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.068007 ns, aresetn to u_axi_reset.chain[0]_reg/D
    fail slew/func/slow_1p08V_125C: 14 pins over; worst u_map.g_bank[0].u_bank.u_macro/A_DIN[22] 1.021 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place9415/X 389.5 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/clk: 0.51292 ns (at most 0.5), u_map.s1[80]_reg/CLK at 2.509, mean 3.022
    fail slew/func/typ_1p20V_25C: 707.83 ps (at most 150), u_map.s3_half[16]_reg/CLK; 9 of 4123 pins over
    fail constant_output: axi_bresp[0], axi_rresp[0]
    fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]

Diagnosis
---------

* The setup path is the register read multiplexer from the AXI request
  registers (aclk) to ``rdata`` (clk). It runs through a ``sg13g2_buf_1``
  driving 212 fF (1.09 ns) and an ``sg13g2_inv_1`` driving 125 fF
  (1.24 ns). The repair at global route saw -0.110 ns on estimated wires;
  the extracted wires and sign-off's 5% OCV cost another 0.16 ns.
* The hold misses end at the map macros' data inputs. The ``din``
  registers hang on the map's gated clock (2.638 ns at the slow corner),
  the macro on the register tree through ``early_5_buf`` (2.972 ns), which
  drives 220 fF, so the macro's clock slew is 0.30 ns and its hold time
  0.91 ns. The same nets carry the slew misses (A_DIN up to 1.021 ns).
* The clock slew miss is one net, ``clknet_5_8__leaf_u_map.pipe_clk``. Its
  level-5 buffer stands at y = 1,251 um and its five loads at y = 45 to
  371 um, so about 900 um of wire hangs on one driver.
* ``u_map.s1[80]`` is a port register 13 ps further ahead of the mean than
  the 0.5 ns that the limits allow.
* The structure items follow the interface: responses are OKAY (0) or
  SLVERR (2), and registers are words at byte addresses. They are listed
  under ``[[allow]]`` with their reasons.

ECO attempts
------------

flow/eco.tcl (``make eco LEVEL=stilt_acq``) works on route.odb. It
extracts the routed wires with OpenRCX, scales the capacitance by 1.12
and 0.88 for the two corners as sign-off does (flow/spef_scale.py), and
sets 5% OCV. It then places two repeaters along the long clock wire and a
buffer on the clock pin of ``u_map.s1[80]``, runs ``repair_design`` (25%
slew and 20% capacitance margin), setup repair in func (0.10 ns margin),
and hold repair (0.05 ns), once more with the resets' hold check of shift
lifted. Only new and resized cells are legalized.

The scaling mattered. On the first layout the nominal extraction gave the
worst setup path +0.24 ns in a single-corner session, and sign-off's
parasitics -0.27 ns, with the weak drivers of section 2 taking most of the
difference. With the scale and OCV the ECO's own timing read::

    FIGURES routed     setup -0.439 ns  tns -3.277 ns  hold -0.227 ns
    FIGURES repaired   setup -0.098 ns  tns -0.098 ns  hold 0.050 ns

The repair itself is quick (85 buffers and 13 resizes for slew and
capacitance, 21 resizes for setup, 120 hold buffers). Routing the changes
back did not close. The first two attempts ran on nominal wires without
the scale and the later ones with it:

=============================================== ============================================
wires destroyed                                 result
=============================================== ============================================
nets on new or resized cells                    DRT-1010, a non-orthogonal Metal2 segment on
                                                net501, a net split by the repair
also nets whose pins changed                    DRT-1010 on the same net, as new nets were
                                                not yet included
every signal wire, guides kept                  0 DRC and 0 antenna violations after 3
                                                passes, but the ECO's extraction then gave
                                                setup -0.741 ns, hold -0.172 ns and 30 slew
                                                misses at A_DIN up to 0.83 ns, since every
                                                net had a new route that the repair never saw
new nets, changed nets and every net on a       DRT-1010 on 30 untouched nets at macro,
changed cell                                    branch and port pins (the router's own
                                                off-grid jogs read back)
as above, plus every net on a macro, branch     320,188 violations at 80% of the first pass;
or port pin (2,492 nets)                        stopped as not converging
=============================================== ============================================

The ECO is therefore not in the chain to the final database, and the
layout of section 2 is the top's best routed database. The next attempt
should keep every untouched wire, route the changed nets in a scratch
session with the others held as special wiring, and splice them back, or
repair the macro-pin jogs in the database before the incremental route.

Fix for the structure items
---------------------------

Both are allowed under ``[[allow]]`` in signoff/stilt_acq.toml with
their reasons from the interface.

5 Second routed top: repair on both corners and the ECO in the chain
====================================================================

The flow was changed for the issues that the first sign-off found
(commit fdbffbe). Every repair stage loads the slow and fast corners with
the kit's RC scaled by 1.12 and 0.88 and 5% OCV, and repairs with a setup
margin of 0.20 ns and a hold margin of 0.10 ns. Design repair runs again
after hold repair, so that the delay cells do not break the macros' input
slew. The SRAM and branch clock pins hang on the tree through a strong
buffer at the tap and a second buffer at the pin, clock gates move to
their sinks' centre, and leaf clock nets longer than 250 um get
repeaters. The flow's SDC keeps the resets' hold check in the repair, so
that shift-mode hold is repaired. The detailed route stage extracts the
routed database in a session of its own, reads the extraction scaled per
corner, and runs flow/eco.tcl in the same session, which repairs and
reroutes only the changed nets. ``final`` reads its result.

The top was built with ``make final views LEVEL=stilt_acq`` on the routed
branch. The flow's figures, and sign-off's on the same database::

    FIGURES place      setup -1.002 ns  tns -1.002 ns  hold -0.536 ns
    FIGURES cts        setup -1.048 ns  tns -122.519 ns  hold -0.120 ns
    FIGURES repaired   setup -0.491 ns  tns -3.314 ns  hold 0.029 ns
    FIGURES groute overflow markers 0
    FIGURES route drc 0
    FIGURES route      setup -0.473 ns  tns -1.783 ns  hold -0.123 ns
    ECO: 124 cells new or resized, 138 nets rerouted
    FIGURES eco drc 0
    FIGURES eco        setup -0.528 ns  tns -1.993 ns  hold -0.001 ns

=================================== ============ ============ ============
figure                              first top    flow, ECO    sign-off
=================================== ============ ============ ============
setup, func, slow (ns)              -0.272       -0.528       -0.310
hold, worst corner (ns)             -0.174       -0.001       +0.059
macro input slew (A_DIN)            1.021 ns     --           met
worst capacitance (fF, limit 300)   389.5        --           419.6
clock slew at typ (ps, limit 150)   707.8        --           363.5
port register skew (ns, limit 0.5)  0.513        --           0.603
antenna                             pass         1 net        1 net
=================================== ============ ============ ============

``signoff run signoff/stilt_acq.toml -j 7 --record`` took about 29
minutes and gave SIGNOFF FAIL: 25 passed, antenna failed, and slack,
clocks, electrical and goals were open. DRC, LVS, equivalence, crossings,
grid, IR (0.149%), power (73.56 mW), bench, gate simulation, coverage and
mutants passed. With the antenna miss added to signoff/pending, a second
whole run on the same layout (``-j 8 --record``, about 28 minutes) gave
SIGNOFF OPEN: 25 passed, open antenna, slack, clocks, electrical and
goals, with the same figures.

The ECO's repair read setup +0.048 ns and hold +0.051 ns, but the
extraction after its reroute read -0.528 ns. The repair had no estimate
for the wires of its new nets, and legalization, which may move a cell up
to 1,500 um at the top, put the repeaters planned over macros far from
their nets. The slew and capacitance misses (wire2821, wire15420) are on
such repeaters, and the antenna miss (net7848 to a map macro's A_ADDR[1])
is on a net that the ECO rerouted: the routed database had none, and the
ECO's two antenna rounds left it. The hold misses of the first top are
gone at every corner and mode.

For the branch the same flow gave +0.293 ns and +0.012 ns after routing,
and the ECO, which added a buffer for ``test_mode``'s fanout of 12,
+0.297 ns and +0.051 ns. Sign-off read +0.335 ns and +0.076 ns (SIGNOFF
PASS), so the flow's routed figure is within 40 ps of sign-off's there.
At the top it is 0.16 to 0.22 ns pessimistic.

A scratch run of the same route stage, from the same global route, tried
an ECO that gives the new nets placement estimates (the extraction kept
for the others) and repeats design repair after legalization. It read
setup -0.361 ns at repair and, after rerouting 155 nets of 132 new or
resized cells with 0 DRC, setup -0.053 ns and hold -0.101 ns on its own
extraction. Setup came within 0.1 ns, but hold fell, so the change was
not put into flow/eco.tcl. Committing it would also have rerun the
branch's route stage, whose ECO uses the same script.

Not done: an ECO that closes setup and hold together.

6 Third routed top: clock estimates fitted to the extraction
============================================================

Cause
-----

The sign-off report of section 5 gives the worst path, ``req_toggle_reg``
(aclk) to ``u_peak.pair_sum_q[55]`` (clk), with aclk reaching its register
at 4.12 ns and clk at 3.10 ns: the launch clock came a nanosecond late. The
tree stage had balanced aclk against clk by 34 buffers in series at the
aclk root, until the two means agreed on the placement estimate. Loaded
with the same routed database, the mean register arrival at the slow
corner read (clock nets only differ; figures from a scratch session on
commit fdbffbe's databases):

======================================= ========= ========= ==============
estimate                                clk (ns)  aclk (ns) aclk after clk
======================================= ========= ========= ==============
placement, platform clock wire, at CTS  3.843     4.115     +0.27
global route (layer RC), groute.odb     3.803     4.229     +0.43
extraction, scaled, eco.odb             3.074     3.984     +0.91
placement on eco.odb, platform wire     3.881     4.151     +0.27
(2.49 ohm/um, 0.145 fF/um)
placement on eco.odb, 0.60 ohm/um,      3.067     3.944     +0.88
0.13 fF/um
======================================= ========= ========= ==============

The clk tree's error lies on its long trunk nets, the root net from the
port first (0.41 against 0.20 ns on that path), which the router put on
the upper layers; the aclk chain is cells with short wires. The routed
clock nets (49% Metal3, 24% Metal2, 20% Metal4, 7% Metal5 and above)
extract to 1.70 ohm/um and 0.163 fF/um on average, but a model with those
figures still read clk at 3.71 ns. 0.60 ohm/um and 0.13 fF/um, the values
that reproduce the extraction's means, agree within 0.1 ns on every gated
subtree's mean as well (the map pipeline 2.564 against 2.592 ns, the
register file 2.934 against 2.969 ns). The global router's layer estimate
was no better (3.80 ns), so repair at global route saw aclk 0.48 ns
earlier against clk than it was, and its hold buffers on aclk paths (a
0.78 ns delay cell on ``req_toggle_reg/Q``) sat on the worst setup path.

The same session showed the other misses at their cause: the leaf that
broke the clock slew limit (``u_map.pair[37]``) drove four registers 822
um apart, and 17 leaves of the top spanned more than 300 um at the tree
stage already; the two port registers over the skew limit belong to the
map pipeline's gated subtree, whose 875 registers arrived 0.48 ns before
the mean of clk.

Changes
-------

- The top's clock wires take the fitted model in every estimate
  (flow/common.tcl). The branch keeps the platform's, with which it signs
  off.
- The tree stage of the top (flow/cts.tcl) splits each leaf whose loads
  span more than 300 um into groups with a buffer each, repeats long leaf
  wires before the balance, and delays a gated subtree whose mean leads
  clk's by more than 0.15 ns at its gate's clock input, before aclk is
  balanced.
- At global route the top's clock nets keep the placement estimate: each
  global-route estimate is written as SPEF, its clock nets are replaced
  from the placement estimate (flow/spef_replace.py), and the result is
  read back, since a SPEF read replaces every net at its corner.
- The ECO (flow/eco.tcl) sets the estimate as the timer's source before it
  reads the extraction again, so that the nets it adds, changes or moves
  are timed with wires; the first ECO had no source, and a SPEF read alone
  leaves a net that it does not name without parasitics. Where
  legalization moves a new cell more than 20 um, design and hold repair
  run again on the legal places. Antenna repair may take three rounds. At
  the top the ECO records how far aclk lags clk on the extraction.
- Tried and not kept: shortening the aclk delay chain in the ECO by the
  lag that the extraction gives. ``remove_buffers`` on a chain buffer
  stopped the incremental global route (GRT-0703, no segment at the pin),
  and removing it by odb edits stopped the estimator (EST-0104,
  inconsistent parasitics state). Both were seen in scratch sessions on
  the third top's route.odb.
- ``make signoff`` runs the branch's sign-off beside the top's flow and the
  project's checks beside the top's sign-off, and builds the sky130
  reference netlist before the port results.

Flow figures
------------

The branch, rebuilt with these scripts, gave the same flow figures at
every stage and the same ECO (7 cells, 6 nets); its whole sign-off on the
rebuilt layout gave SIGNOFF PASS with setup +0.335 ns and hold +0.076 ns,
as before.

The top from the same commit, in the development build (flow figures,
setup in func, hold with the test inputs free, both corners)::

    FIGURES place      setup -1.002 ns  tns -1.002 ns  hold -0.536 ns
    FIGURES cts        setup -0.190 ns  tns -0.370 ns  hold -0.086 ns
    FIGURES groute     setup -5.320 ns  tns -58.730 ns  hold -0.058 ns
    FIGURES repaired   setup -0.469 ns  tns -2.054 ns  hold -0.085 ns
    FIGURES groute overflow markers 0
    FIGURES route drc 0
    FIGURES route      setup -0.125 ns  tns -0.125 ns  hold -0.304 ns

The tree stage split 18 leaves, added 65 clock repeaters, found no gated
subtree leading clk's mean by more than 0.15 ns, and balanced aclk with 24
buffers (34 before). Routed, aclk lagged clk by 0.163 ns on the
extraction, against 0.91 ns before. The worst hold paths after routing
end at the map macros' A_DIN (-0.30 ns at ``u_map.g_bank[1]``).

The ECO's repair, in a scratch session on that route.odb with its
extraction (the reroute not run)::

    routed   setup -0.125 ns  hold -0.304 ns  electrical 23
    aclk     0.163 ns after clk at the slow corner
    FIGURES eco_repair setup 0.110 ns  tns 0.000 ns  hold 0.014 ns
    legalized 148 cells, farthest move 743.9 um
    FIGURES eco_legal  setup 0.110 ns  tns 0.000 ns  hold 0.050 ns

The route stage of the development build stopped at EST-0104 in the ECO's
first form (the odb edit of the aclk chain); the top's layout of record is
the release run's (Run record: release 1.0), which rebuilt everything from
a clean checkout. Its sign-off: setup +0.262 ns, hold +0.024 ns, SIGNOFF
OPEN with clock slew, slew at two drivers and the die area open.

7 Fourth routed top: trunk sinks, misses after the reroute
==========================================================

Cause
-----

The release run of commit 6b9034b left three misses at the top, each read
at its cause in the release build:

- The clock slew at five map registers (380.3 ps at typ) came from
  registers that the tree builder hung on trunk nets beside the leaf
  buffers that those nets drive. ``u_map.g_bank[0].u_bank.din[9]_reg``
  sat at the end of ``clknet_5_6__leaf_u_map.pipe_clk``, whose driver
  stood 1,000 um away. The tree stage repeated only leaf nets.
- The slew at ``u_map.s3_half[106]`` and ``[111]`` (2.773 ns) came from
  two ``sg13g2_o21ai_1``, which have no larger size, each driving 410 um
  from y 1,217 to 1,588 um since placement. The ECO's design repair left
  them, since it plans buffers on the estimate and had no stronger cell.
- Flat timing's hold miss at ``req_waddr[4]`` (-0.014 ns, fast) sat on an
  AXI input path. The ECO repaired hold to +0.05 ns on the routed
  extraction, and the reroute of its 158 nets took 0.053 ns of that back.

Changes
-------

- The tree stage (top only) gives every register on a trunk net that
  spans more than 150 um a buffer of the sibling leaves' cell at its
  group's centre (30 registers on 27 nets), so it gains the same level as
  the registers behind those leaves.
- The ECO (top only) buffers each net that stays within the repair margin
  (20%) of a slew or capacitance limit and whose driver is a macro or a
  logic cell at its largest size, beside its driver. It repairs hold with
  0.10 ns at the top (0.05 ns in the branch).
- After the reroute the ECO reads the new extraction, and each driver of a
  net over its slew or capacitance limit, or within 5% of it, takes the
  next size of its family (or a buffer where it has none); the changed
  nets are routed again.
- ``make signoff`` runs every project check even when one fails, and the
  IR sum across the levels after the top's sign-off, so that it adds the
  sign-off drops of both levels.

Runs
----

The tree stage with the trunk sinks buffered (development build)::

    FIGURES cts        setup -0.190 ns  tns -0.372 ns  hold 0.012 ns
    Trunk sinks buffered: 30

(-0.086 ns of hold before.) The route stage of commit cdef9f6::

    FIGURES groute     setup -6.563 ns  tns -121.823 ns  hold -0.001 ns
    FIGURES repaired   setup -0.052 ns  tns -0.052 ns  hold -0.044 ns
    FIGURES route      setup -0.128 ns  tns -0.128 ns  hold -0.118 ns
    FIGURES eco_repair setup -0.470 ns  tns -2.738 ns  hold 0.100 ns
    legalized 405 cells, farthest move 729.7 um
    FIGURES eco        setup -0.079 ns  tns -0.079 ns  hold 0.025 ns

Its sign-off (stopped before DRC, since the layout was to change) met
setup (+0.074 ns), hold (+0.060 ns) and the clock slew limit, and showed
one new miss: ``u_map.g_bank[1].u_bank.u_macro/A_DOUT[13]`` at 64.11 fF
against 64 fF, a macro output on 245 um to its read register. The ECO of
commit 41543d3 buffered it with four ``o21ai_1`` nets (5 nets)::

    FIGURES eco        setup -0.061 ns  tns -0.061 ns  hold 0.024 ns

Its whole sign-off (with --record) gave SIGNOFF FAIL on electrical only:
``A_REN`` of bank 1 at 0.6194 ns against 0.5952 ns, behind an
``sg13g2_buf_8`` that the ECO's design repair had placed 920 um from the
pin on the estimate. Setup +0.091 ns, hold +0.059 ns, clocks met. The
electrical round after the reroute (commit ee87a5a) came from that miss.

The round, tried in a scratch session on that layout's eco.odb with its
extraction, gave four drivers within 5% of a limit (the ``A_REN``
repeater, a read register, a buffer and an inverter), moved none farther
than 3.8 um, rerouted 12 nets with 0 DRC, and left no slew or capacitance
miss on the new extraction::

    FIGURES eco_late drc 0
    FIGURES eco_late   setup -0.063 ns  tns -0.063 ns  hold 0.023 ns

The scratch session took each driver to its family's largest size. The
committed round takes the next size, which loads the driver's own input
less.

Not fixed
---------

The flow's extraction reads setup -0.061 ns on ``u_map.cand[61]`` to
``u_map.pair[42]``, where sign-off reads +0.091 ns, so flat timing, which
runs on the flow's extraction, misses setup at the slow corner in func.
The path carries two 0.67 ns hold delay cells, one after
``cand[61]/Q`` and one before ``pair[42]/D``. Both were placed by hold
repair at global route, because the capture registers of the map's tree
subtree are clocked about 0.4 ns after the launch registers of its
pipeline subtree (six delay buffers ahead of the tree gate from the tree
builder, and two leaf repeaters on ``pair[42]``'s leaf), so the paths'
short branches need padding and the padding lies on the long branch too.

Release run
-----------

The release run of commit 435aeb1 (Run record: release 1.1) rebuilt both
levels from a clean clone. The branch came out unchanged and signs off.
The top's flow figures equal the development build's up to the ECO, and
its electrical round changed the same four drivers to the next size
(``wire13848`` to ``sg13g2_buf_16``, a read register to ``sdfrbp_2``, a
buffer and an inverter to size 2). The top's sign-off gave SIGNOFF OPEN
with only the die area open: setup +0.091 ns, hold +0.059 ns, clock slew
45.7 ps at typ, no slew, capacitance or fanout miss (worst slew 0.514 ns
against 0.595 ns at a map macro's ``A_DIN``).

======================= =============== ===============
figure                  release 1.0     release 1.1
======================= =============== ===============
setup (ns)              +0.262          +0.091
hold (ns)               +0.024          +0.059
clock slew, typ (ps)    380.3           45.7
electrical misses       4 pins          0
flat timing, setup (ns) +0.109          -0.061
flat timing, hold (ns)  -0.014          +0.024
cell area (um2)         577,993         581,903
power (mW)              73.07           73.32
======================= =============== ===============

Setup at sign-off fell by 0.171 ns. The worst path is the map path of the
section above in both releases (to ``pair[26]`` in release 1.0, to
``pair[42]`` now); which change cost the difference was not traced.

8 Fifth routed top: hold cells off the setup paths, SRAM input diodes
======================================================================

Cause
-----

Flat timing of release 1.1 missed setup by 0.061 ns at the slow corner in
``func``, on ``u_map.cand[61]`` to ``u_map.pair[42]`` (section 7, Not
fixed). Read on that release's eco.odb with its extraction at the fast
corner, with the test inputs free:

- ``hold13718`` after ``cand[61]/Q`` drove a functional load (``_23850_``,
  on the way to ``pair[42]`` and ``pair[17]``) and a scan load (toward
  ``rdata[19]_reg/SCD``). Its hold slack was 0.251 ns (scan) and 0.333 ns
  (functional); without it the functional load kept 0.080 ns.
- ``hold13646`` before ``pair[11]/D`` had a hold slack of 0.267 ns
  without it.
- ``hold13700`` before ``pair[42]/D`` was still needed: its short path
  from ``cand[86]`` has 0.207 ns with it, because ``pair[42]``'s clock
  comes 0.4 ns after ``cand[86]``'s at the fast corner.

Hold repair at global route had put each cell at a driver for all the
loads that lacked hold on the estimate; on the extraction, some of those
loads no longer need it.

Changes
-------

- The ECO (flow/eco.tcl), before its repair, takes every setup path under
  its 0.10 ns margin in ``func``, and moves each load of a delay cell on it
  back to the cell's input net where the load's hold slack stays at or
  above zero at both corners with the test inputs free. A cell left
  without loads is removed. Its hold repair then pads the loads that still
  need it where setup leaves room. Tried in a scratch session on the eco.odb
  of release 1.1: ``_23850_`` and ``pair[11]/D`` moved ahead, one cell
  removed, setup -0.061 ns to +0.036 ns, hold unchanged (+0.024 ns).
- Diodes at SRAM inputs on nets over 150 um, at both levels (Run record:
  routed branch, section 8): 269 at the top's map macros.

Runs
----

The branch's views changed with its diodes, so the top was built again
from its floorplan (development build). The first route stage stopped
after the ECO: reading the extraction again after the removal named the
two removed cells and their nets (STA-1648, STA-1650), which the stage
takes for missing objects. Without that read, the repair stopped on
EST-0104. The ECO now holds those two messages back for that one read.
The second route stage::

    Branch edge diodes: 770
    SRAM input diodes: 269
    FIGURES cts        setup -0.106 ns  tns -0.106 ns  hold 0.020 ns
    FIGURES repaired   setup 0.184 ns  tns 0.000 ns  hold 0.028 ns
    FIGURES antenna    setup -0.157 ns  tns -0.157 ns  hold 0.034 ns
    FIGURES route      setup -0.020 ns  tns -0.030 ns  hold -0.329 ns
    ECO: u_map.pair[59]_reg/D moved ahead of hold cell hold13698, hold slack 0.066 ns
    ECO: u_map.pair[1]_reg/D moved ahead of hold cell hold13198, hold slack 0.031 ns
    FIGURES eco_bypass setup -0.010 ns  tns -0.010 ns  hold -0.329 ns
    FIGURES eco_repair setup 0.118 ns  tns 0.000 ns  hold 0.100 ns
    legalized 463 cells, farthest move 749.6 um
    FIGURES eco        setup 0.122 ns  tns 0.000 ns  hold 0.056 ns
    after the reroute: 6 cells changed, farthest move 0.5 um
    FIGURES eco_late   setup 0.122 ns  tns 0.000 ns  hold 0.056 ns

``make flat-timing`` on it passed at every corner and mode: setup +0.122
ns (slow, ``func``, ``u_peak.pair_carry_q[37]`` to the tracking loop's
clock gate), hold +0.041 ns (fast, ``u_branch2/disc_freq[7]`` to
``u_track.capture_freq[39]``).

Its sign-off (``signoff run signoff/stilt_acq.toml --record``, development
build) gave SIGNOFF OPEN with only the die area goal open: setup +0.229
ns, hold +0.085 ns, clock slew 56.7 ps at typ, port skew 0.343 ns (clk)
and 0.330 ns (aclk) at the slow corner, worst slew 0.515 ns against
0.595 ns at a map macro's ``A_DIN``, IR 0.151% (VDD), 73.82 mW, cell area
587,027 um2, DRC, LVS and antenna clean.

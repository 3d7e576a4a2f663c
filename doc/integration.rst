.. ===========================================================================
.. integration.rst  Notes for the SoC integrator
.. ===========================================================================

================================
Stilt-ACQ integration notes
================================

1 Design
========

Stilt-ACQ is the acquisition and carrier-tracking engine of a four-branch
troposcatter modem on IHP SG13G2. It is delivered as the hardened top
``stilt_acq``, which contains four placements (``u_branch0`` to
``u_branch3``) of the hardened partition ``acq_branch`` and the four
hypothesis-map SRAMs. The SoC sees only the top. Its ports, registers and
cycle timing are given in the Stilt-ACQ interface document, and its function
in the Stilt-ACQ specification.

The partition is signed off (SIGNOFF PASS). The top is not. Its sign-off
run in the release run of version 1.2 (Run record: release 1.2), commit
a29ca1b, passes every check but the die area goal: DRC, LVS, antenna, IR
drop, power, clocks, electrical limits, setup and hold at every corner and
mode (setup +0.229 ns, hold +0.085 ns) and the port skew limit. The die
area misses its goal (section 5). Every view of the top in section 9 is
taken from that layout.

The branch abstract is open on TopMetal1 between its supply straps, so that
the top's signals can cross the branches north to south. The test pins sit
on the south edge under the row channel between ``u_branch2`` and
``u_branch3``.

2 Clocks
========

The block has two clock ports. Both must come from one source.

========= ======================== ================ =========================
clock     ``func`` period          ``shift`` period domain
========= ======================== ================ =========================
``clk``   8.680 ns (115.2 MHz)     40.0 ns (25 MHz) core, every branch
``aclk``  17.360 ns (57.6 MHz)     40.0 ns (25 MHz) AXI4-Lite slave and
                                                    ``irq``
========= ======================== ================ =========================

``aclk`` is ``clk`` divided by two. Every rising edge of ``aclk`` must
coincide with a rising edge of ``clk`` at the ports, within 0.15 ns at every
corner (Stilt-ACQ specification, section 6). Requests and responses cross
between the clocks as toggles with held payloads and are timed over one core
period, so no path between the clocks is false, and a larger skew is not
covered by the sign-off.

The constraints apply the 0.15 ns as extra clock uncertainty on the paths
between the two clocks. Every path carries 0.30 ns for setup and 0.05 ns for
hold, and a path from ``clk`` to ``aclk`` or back carries 0.45 ns and
0.20 ns. The top's sign-off treats the two clocks as related. Both clocks
must run while either reset is asserted, because the reset synchronizers
are clocked in assertion as well as release (section 3).

3 Resets
========

Both resets are active low and asynchronous at the ports. Each passes a
synchronizer of its own clock in assertion and release, so every register
changes only at a clock edge. The table gives the minimum lengths (Stilt-ACQ
interface, section 5).

=========== ========= ================ ===================================
reset       clock     synchronizer     minimum low time
=========== ========= ================ ===================================
``rst_n``   ``clk``   8 stages         8 ``aclk`` cycles (16 ``clk``)
``aresetn`` ``aclk``  2 stages         8 ``aclk`` cycles (16 ``clk``)
=========== ========= ================ ===================================

``rst_n`` alone puts the core into reset 8 ``clk`` edges after it falls and
takes it out 8 edges after it rises. It clears every core register except
the map contents, and the crossing toggles on both sides. The AXI side sees
``rst_n`` through a two-stage synchronizer and holds its ready outputs low
from its third ``aclk`` edge after the fall, so no request is accepted once
the core is in reset. A request that the core had not answered is answered
with SLVERR, and ready rises again only after the core has left reset.
Samples presented while the core is in reset are ignored.

``aresetn`` alone returns the AXI side to idle, with every valid output and
every ready output low during the reset. The core and the crossing toggles
are unchanged. A request already passed to the core is executed and its
response discarded, and no new request is accepted until that response has
arrived.

At power-on both resets are held low together, with both clocks running,
for at least the minimum length. They may then be released in either order,
because the AXI side accepts requests only once both domains are out of
reset. The testbench applies each reset alone and both together at exactly
16 ``clk`` edges, in the middle of traffic (Stilt-ACQ test plan, section
4.3).

In ``func`` the constraints bound each reset wire from its pin to the first
synchronizer stage at one core period (8.680 ns), so the minimum length
counts from the pin, and check no hold on it. In ``shift``, ``test_mode``
passes both resets straight from their ports to the reset pins, and the
tester drives them like scan inputs (section 8).

4 Port budgets
==============

Each port is timed in both modes. The table gives the largest external
input and output delay of each interface, in ns. Every smallest delay is
0.0 ns, and a reset marked async has a bound in place of a budget
(section 3).

=============== ============================ ====== ======== ======== ==========
interface       ports                        clock  ``func`` ``func`` ``shift``
                                                    in       out      in / out
=============== ============================ ====== ======== ======== ==========
samples         ``smp_valid``, ``smp_i*``,   clk    3.5      none     3.5 / none
                ``smp_q*``
demodulator     ``dmd_*``                    clk    none     3.9      none / 3.9
control         ``axi_*``, ``irq``           aclk   8.7      8.7      8.7 / 8.7
test            ``scan_en``, ``test_mode``,  clk    3.5      3.9      16 / 16
                ``scan_in``, ``scan_out``
                except bit 7
test            ``scan_in[7]``,              aclk   3.5      3.9      16 / 16
                ``scan_out[7]``
core reset      ``rst_n``                    clk    async    none     16 / none
AXI reset       ``aresetn``                  aclk   async    none     16 / none
=============== ============================ ====== ======== ======== ==========

Every input, the clock ports included, is driven by an ``sg13g2_buf_4``, and
every output drives 20 fF. Fanout is limited to 8, and cells and wires are
derated by 5% early and late. In ``func`` the sign-off holds ``scan_en`` and
``test_mode`` at 0 by case analysis, and in ``shift`` at 1.

Each delay counts from the mean arrival of its clock at the top's
registers, as the sign-off measures it, and not from the clock pin. At the
slow corner of the routed layout this arrival is 2.834 ns for ``clk`` and
3.014 ns for ``aclk`` (top sign-off, release run). Every register on a
port path lies within 0.362 ns of it (``u_map.s1[118]`` is the farthest),
inside the 0.5 ns allowance. The Liberty views time
every port against its clock pin, so they include the arrival.

5 Floorplan, pins and keep-out
==============================

The top is a 2:1 rectangle. Its pin sides follow the data flow (Stilt-ACQ
specification, section 8), as listed below. No pin is on the north edge.

====== ==================================================================
edge   ports
====== ==================================================================
west   samples, ``clk``, ``rst_n``, centred on the spine between the
       branch rows
east   ``dmd_*``, through the street between the map pairs
south  the test ports under the row channel between ``u_branch2`` and
       ``u_branch3``, then ``axi_*``, ``irq``, ``aclk`` and ``aresetn`` at
       the south end of the east region
====== ==================================================================

The routed layout of release 1.2 has the sizes and pin rows below. The
pin order view gives every pin's position, clock and budget (section 9).

============== ==========================================================
item           routed layout
============== ==========================================================
die            4,218.72 x 2,109.24 um (8,898,293 um2)
keep-out       527.31 um square, x 3,691.41 to 4,218.72 um, y 1,581.93 to
               2,109.24 um
west pins      99 on Metal3 at 1.26 um pitch, y 992.88 to 1,116.36 um
east pins      111 on Metal3 at 1.26 um pitch, y 723.66 to 862.26 um
south pins     82 test pins on Metal4 at 1.92 um pitch, x 1,482.72 to
               1,638.24 um, and 115 AXI, clock and reset pins, x 3,131.04
               to 3,349.92 um
============== ==========================================================

The outline goal of the top's limits is at most 8,125,000 um2. Three
floorplans at that size did not route (Run record: top floorplans at the
outline goal), so the routed die misses the goal, a miss that is listed.

The keep-out at the north-east corner is left for the SoC's fuse bank. Its
side is a quarter of the die height. It holds no cells and no rows, and the top's database
obstructs Metal1 to Metal5 over it. The top's TopMetal1 and TopMetal2
supply straps run through it. The SoC may use Metal1 to Metal5 inside the
keep-out.

Over the rest of the block every metal layer is taken. The top routes
signals up to TopMetal1, its grid uses TopMetal1 and TopMetal2, and the
branches obstruct Metal1 to Metal5, so the SoC routes no signal over the
block. Note that the top's LEF obstructs all seven layers over the whole
die, the keep-out included, so the abstract does not show the keep-out.

6 Supply and IR drop
====================

The block has one supply pair at 1.20 V nominal (1.08 V at the slow
corner, 1.32 V at the fast corner). The SRAM supplies are joined to it
inside. The supply pins of the routed layout are listed below.

====== =========== ========================================================
pin    layer       shapes
====== =========== ========================================================
VDD    TopMetal2   27 horizontal straps, 4.00 um wide at 75.60 um pitch
VSS    TopMetal2   28 horizontal straps, 4.00 um wide at 75.60 um pitch
====== =========== ========================================================

The straps run across the core from x 9.60 to 4,209.12 um, with VDD and
VSS alternating every 37.80 um. The SoC's grid joins them from above.

The static IR-drop limit of 2.5% per rail is shared between the levels,
because their drops add (Stilt-ACQ specification, section 8). Each
sign-off measures its own level with ideal supplies at that level's supply
pins, TopMetal1 in a branch and TopMetal2 at the top. The table gives the
shares and the measured drops.

============== ======= ================== ================== ==================
level          share   VSS                VDD                run
============== ======= ================== ================== ==================
``acq_branch`` 1.5%    0.053% (0.64 mV)   0.073% (0.87 mV)   branch sign-off
``stilt_acq``  1.0%    0.121% (1.45 mV)   0.151% (1.81 mV)   top sign-off
added          2.5%    0.174%             0.224%             ``make ir-levels``
============== ======= ================== ================== ==================

The figures are those of the release run (Run record: release 1.2). The
added figures are the sum of the two sign-off drops. The drop in the SoC's
own grid up to the TopMetal2 straps is not included in any of these
figures. No dynamic drop was analysed.

7 Power
=======

Power was computed by the sign-off of each level on the final netlist with
its extracted parasitics, in ``func`` at the typical corner
(typ_1p20V_25C), with ``clk`` at 8.680 ns and ``aclk`` at 17.360 ns. The
activity comes from the testbench's sustained workload run
(``test=workload``), 2.94 ms of operation simulated without cell delays, so
glitch power is left out. Every pin was annotated from that run.

============== ========== =================================================
level          power      run
============== ========== =================================================
``acq_branch`` 14.24 mW   branch sign-off
``stilt_acq``  73.82 mW   top sign-off, in which each branch counts at the
                          14.24 mW of its own run (56.9 mW for four)
============== ========== =================================================

The top's own cells and map macros take the remaining 16.88 mW (release
run). Power was
not computed at the slow or fast corner, nor with activity from a
simulation with cell delays.

8 Scan
======

Scan is full, in 40 chains at the top's ports. ``test_mode`` opens every
clock gate through its test enable and passes both resets straight from
their ports, and ``scan_en`` selects the scan input of every scan flop. Both
must be low in functional operation. The chains are stitched by location
after placement, and no chain mixes ``clk`` and ``aclk``. The table gives
their lengths (scan chain reports of the routed layout).

============= ============== ======== ==========================================
port bits     level          clock    flops per chain
============= ============== ======== ==========================================
0 to 6        ``stilt_acq``  ``clk``  572, except 573 at bits 3 and 6
7             ``stilt_acq``  ``aclk`` 117
8 to 15       ``u_branch0``  ``clk``  277 at even bits, 278 at odd bits
16 to 23      ``u_branch1``  ``clk``  277 at even bits, 278 at odd bits
24 to 31      ``u_branch2``  ``clk``  277 at even bits, 278 at odd bits
32 to 39      ``u_branch3``  ``clk``  277 at even bits, 278 at odd bits
============= ============== ======== ==========================================

The top holds 4,123 scan flops and each branch 2,220, 13,003 in all. The
longest chain takes 573 shift cycles, 22.92 us at the 40 ns shift period.
The scan shift simulation (``make scan-shift``) shifted every chain through
its reported length on the placed netlists. It does not check timing.

The test ports are timed at 16 ns input and output delay in ``shift``, on
``aclk`` for bit 7 and on ``clk`` for the others. Capture is not a mode of
the sign-off. The hold miss in ``shift`` at the fast corner (section 1)
runs from ``aresetn`` to the first stage of its synchronizer, at the
0.0 ns minimum input delay (top sign-off run).

9 Hand-off views
================

``make final views LEVEL=<level>`` builds every view of a level from a
clean checkout into build/<level>/, with <level> ``acq_branch`` or
``stilt_acq``. The branch is built first, because the top is built on the
routed branch's views. The table lists the views.

============= ================================== =============================
view          file                               content
============= ================================== =============================
GDS           final.gds (``make final``)         layout, the top with the
                                                 branch GDS as cell
                                                 ``acq_branch``
LEF           views/<level>.lef                  abstract, supply pins on
                                                 TopMetal2 (top) or TopMetal1
                                                 (branch)
Liberty       views/<level>_slow.lib,            timing model per corner,
              _typ.lib, _fast.lib                both modes in one
netlist       views/<level>.v                    final netlist with every
                                                 cell, fill and antenna
                                                 diodes included
netlist       views/<level>_logic.v              final netlist without fill,
                                                 antenna diodes, decaps and
                                                 taps
SPEF          views/<level>_slow.spef,           parasitics per corner of
              _typ.spef, _fast.spef              views/<level>.v
SDC           views/<level>_func.sdc,            constraints per mode, as
              _shift.sdc                         written by ``write_sdc``
pin order     views/<level>_pin_order.txt        pins by edge with layer,
                                                 centre in um, clock and the
                                                 ``func`` delays
============= ================================== =============================

Each Liberty view is written in a session that loads its corner alone,
because with several corners loaded every view takes the slow
clock-to-output. Both test inputs are left free and the clock ports have no
driver, so one view times both modes. Its library ``comment`` attribute
states this. The setup and hold constraints of the model are single values
that do not depend on the input slew (section 10).

The SPEF of each corner is the nominal extraction with its capacitance
scaled by the spread of the kit's other rule sets. The extractor writes no
net that has no wire, such as an unloaded ``Q_N`` or an unused input port,
so the views stage adds an empty ``D_NET`` for each of them (2,011 in a
branch and 3,709 at the top). The SPEF names the antenna diodes and belongs
to views/<level>.v. The stage then reads that netlist and SPEF in plain
OpenSTA and fails unless ``report_parasitic_annotation`` finds every driver
annotated (report reports/views_annotation_<corner>.rpt).

The SDC of each mode is the committed SDC read with ``SIGNOFF_MODE`` set,
on the final database at the slow corner, and written again by
``write_sdc``, so that it reads in plain STA with the level's netlist. Port
delays count from the register nearest the mean clock arrival, which the
file names by ``-reference_pin``. The pin order takes each port's clock and
its ``func`` delays from that file. It lists the west and east edges from
south to north and the north and south edges from west to east.

``make load-views LEVEL=<level>`` loads the kit, the level's LEF and one
corner's Liberty view in a fresh OpenROAD session, places the level in a
scratch design and fails unless a path runs from an input port into it and
from it to a register and to an output port, at each corner.

The GDS is not copied into views/. The corners are listed below.

======== ================== ================== ======= ===============
corner   cells              SRAM               supply  extraction
======== ================== ================== ======= ===============
slow     slow_1p08V_125C    slow_1p08V_125C    1.08 V  nominal x 1.12
typ      typ_1p20V_25C      typ_1p20V_25C      1.20 V  nominal
fast     fast_1p32V_m40C    fast_1p32V_m55C    1.32 V  nominal x 0.88
======== ================== ================== ======= ===============

The kit's fast SRAM views stop at -55 C, so they stand in at the -40 C fast
corner.

10 Timing models against flat timing
====================================

``make flat-timing`` times the top with every branch from its own netlist
and SPEF (``read_spef -path``), at each corner and mode. The top's SPEF is
read first, because a branch SPEF read after it joins the branch side of
each port net to the top side at the branch pin, while a top SPEF read last
replaces those nets and drops the branch side. The run fails on any driver
that is not fully annotated, on a missing input and on a figure it cannot
read. It then times the top again with the branch Liberty view over the
same paths across the branch edge (the 10 worst of each path group, for
setup and for hold). The error of the model is its slack less the flat
slack, so a positive error is optimistic.

The first table gives the worst slack of the whole design in the flat run
of the release run (Run record: release 1.2), with the flow's extraction
scaled per corner.

========= ========= ============ ============ ============================
mode      corner    setup (ns)   hold (ns)    worst path
========= ========= ============ ============ ============================
``func``  slow      0.122        0.228        setup: ``u_peak`` carry
                                              register to the tracking
                                              loop's clock gate
``func``  typ       2.277        0.123        hold: ``disc_freq[7]`` of
                                              ``u_branch2`` to
                                              ``u_track.capture_freq[39]``
``func``  fast      3.111        0.041        hold: as at typ
``shift`` slow      13.362       0.228        as in ``func``
``shift`` typ       17.447       0.123        as in ``func``
``shift`` fast      19.731       0.041        as in ``func``
========= ========= ============ ============ ============================

Every case passes, on the flow's extraction, with every net annotated.
The next table gives the worst path across the branch edge in each case,
its slack on the Liberty view, and the range of the model error over the
20 compared paths of each check.

========= ========= ======= ========== ============= =================
mode      corner    check   flat (ns)  Liberty (ns)  error range (ns)
========= ========= ======= ========== ============= =================
``func``  slow      setup   0.611      1.036         -0.160 to +0.425
``func``  slow      hold    0.271      0.372         -0.065 to +0.242
``func``  typ       setup   2.277      2.549         -0.099 to +0.272
``func``  typ       hold    0.123      0.204         -0.017 to +0.133
``func``  fast      setup   3.208      3.386         -0.060 to +0.178
``func``  fast      hold    0.041      0.104         -0.013 to +0.085
``shift`` slow      setup   14.093     14.360        -0.160 to +0.425
``shift`` slow      hold    0.271      0.372         -0.149 to +0.158
``shift`` typ       setup   17.885     18.069        -0.099 to +0.272
``shift`` typ       hold    0.123      0.204         -0.056 to +0.095
``shift`` fast      setup   20.015     20.149        -0.058 to +0.178
``shift`` fast      hold    0.041      0.104         -0.038 to +0.064
========= ========= ======= ========== ============= =================

The model's setup and hold constraints at a branch input are single values
that do not depend on the input slew, so a top net that reaches a branch
pin with a slow edge is timed optimistically, by up to 0.425 ns at the
slow corner (a scan input to a branch's scan data pin, in both modes).
Paths out of a branch are modelled pessimistically, by up to 0.160 ns. An
integrator who times the top on the Liberty views should keep at least
0.43 ns of setup margin and 0.25 ns of hold margin at branch inputs, or
time it flat.


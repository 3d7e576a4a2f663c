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

Release 2.2 is release 2.1 with antenna diodes added inside both levels
(Run record: release 2.2). Its die, pins, supply straps, abstracts' sizes
and pins, ports, registers and cycle timing are release 2.1's; the layouts
inside the abstracts, the hand-off views and the figures below change.

Release 2.1 is built on the same stacked outline as release 2.0
(Stilt-ACQ specification, section 8.1). The four branches are strips of
2,895.36 x 483.84 um stacked from the south. A 35.04 um west column holds
the sample pipe, and one east column holds the band, the map column and the
AXI strip. The top die is 4,021.92 x 2,010.96 um (8,087,920 um2).

Compared with release 2.0, release 2.1 changes the die, some pin positions,
the supply straps and the abstract at the SoC boundary. The die grew from
4,014.24 x 2,007.18 um by 7.68 um in width and 3.78 um in height, because
the floorplan sizes the outline from the top's cell area and the loop
filter grew. Its keep-out grew from 501.79 to 502.74 um square. The east
pins move 7.68 um east with the die edge, the west pins of ``u_branch2``
and ``u_branch3`` move 3.78 um north and ``smp_valid`` 1.68 um north. The
south pins and the west pins of ``u_branch0`` and ``u_branch1`` keep their
positions (section 5). The supply straps change as well (section 6), and
the top's abstract now leaves Metal1 to Metal5 open over the keep-out
(section 9). ``dmd_freq`` now gives the mean of the four NCO words, and
``axi_bvalid`` and ``axi_rvalid`` are cleared as ``aresetn`` falls
(Stilt-ACQ interface, sections 1.3 and 5.2). The other ports, their budgets
and their cycle timing are those of release 2.0. An SoC floorplan made for
release 2.0 must be brought to the new die, pins and straps.

Both levels were signed off on release 2.2's development build (commit
6029436; Run record: release 2.2), which is not a release run in a clean
clone. The partition passed every check (setup +0.386 ns, hold +0.009
ns), SIGNOFF PASS. The top passed DRC, LVS, antenna, IR drop, power,
clocks, electrical limits, setup and hold at every corner and mode (setup
+0.264 ns, hold +0.076 ns), the port skew limit (0.297 ns against 0.5 ns)
and the die area goal (8,087,920 um2 against at most 8,125,000 um2).
Its second sign-off, after two endpoint counts were recorded again,
read SIGNOFF PASS. Flat timing passes at every corner and mode (section
10). Every view in section 9 is taken from that layout.

The top's sign-off times the branches by their Liberty views, so its
slacks on paths across the branch edge rest on the models (section 10).

Antennas. Neither abstract carries antenna values, so an antenna check at
the SoC sees no gate behind a top input and no driver behind a top
output. In release 2.2 each gate that a top input drove at global route
has an ``sg13g2_antennanp`` beside it (all 210 within 63 um of a pin of
their net in the final layout), and each branch does the same at its own
inputs, so the SoC's wire into a top input is protected at the gate from
the low layers up. The SoC should put a diode beside each of its gates
that a top output drives. ``make gds-antenna`` reads both levels' GDS,
with the metal and gates inside their macros, by the kit's antenna deck
read strictly (a diode or a driver counts only from the layer that joins
it): the branch is clean, and the top has two gates of its own nets at
200.2 and 200.1 against 200 on Metal4, where each net's driver joins only
above Metal4 (listed in the README, State).

The strip's abstract obstructs every layer up to TopMetal1, so no top net
crosses a strip. Nets between the west and east columns run along the
three row channels between the strips. The test, clock, reset, AXI and
``irq`` pins sit together on the south edge under the east column.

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
changes only at a clock edge, except ``axi_bvalid`` and ``axi_rvalid``,
which are cleared as ``aresetn`` falls. The table gives the minimum lengths (Stilt-ACQ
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

``aresetn`` alone returns the AXI side to idle. ``axi_bvalid`` and
``axi_rvalid`` are low from the fall of ``aresetn``, and every ready output
from the second ``aclk`` edge with ``aresetn`` low. The core and the crossing toggles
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
slow corner this arrival is 2.942 ns for ``clk`` and 2.731 ns
for ``aclk`` (top sign-off of release 2.2's build). Every register on a
port path lies within 0.297 ns of it in ``func``
(``u_peak.pair_sum_q[21]`` is the farthest), inside the 0.5 ns allowance. The Liberty views time every
port against its clock pin, so they include the arrival.

5 Floorplan, pins and keep-out
==============================

The top is a 2:1 rectangle. Its pin sides follow the data flow (Stilt-ACQ
specification, section 8.1), as listed below. No pin is on the north edge.

====== ==================================================================
edge   ports
====== ==================================================================
west   samples, the 24 pins of each branch level with its strip's west
       pin row, and ``smp_valid`` level with the middle row channel
east   ``dmd_*``, at the east end of map channel B, between the halos of
       banks 2 and 3
south  under the east column, from west to east: the test ports,
       ``clk``, ``rst_n``, ``aclk`` and ``aresetn``, then ``axi_*`` and
       ``irq``
====== ==================================================================

The table sets the sizes and pin rows of release 2.1 against those of
release 2.0. Each column gives the layout of its release's release run.
Positions are pin centres, and the pin order view gives every pin's
position, clock and budget (section 9).

========== ================================ =================================
item       release 2.0                      release 2.1
========== ================================ =================================
die        4,014.24 x 2,007.18 um           4,021.92 x 2,010.96 um
           (8,057,302 um2)                  (8,087,920 um2)
keep-out   501.79 um square, x 3,512.45 to  502.74 um square, x 3,519.18 to
           4,014.24 um, y 1,505.39 to       4,021.92 um, y 1,508.22 to
           2,007.18 um                      2,010.96 um
west pins  97 on Metal3 at 1.26 um pitch,   97 on Metal3 at 1.26 um pitch,
           in four rows of 24 at y 235.20   in four rows of 24 at y 235.20
           to 264.18, 737.52 to 766.50,     to 264.18, 737.52 to 766.50,
           1,240.26 to 1,269.24 and         1,244.04 to 1,273.02 and
           1,743.42 to 1,772.40 um, and     1,747.20 to 1,776.18 um, and
           ``smp_valid`` at y 1,003.80 um   ``smp_valid`` at y 1,005.48 um
east pins  111 on Metal3 at 1.26 um pitch,  111 on Metal3 at 1.26 um pitch,
           y 935.34 to 1,073.94 um          y 935.34 to 1,073.94 um
south pins 199 on Metal4 at 1.92 um pitch,  199 on Metal4 at 1.92 um pitch,
           x 2,965.44 to 3,345.60 um, with  x 2,965.44 to 3,345.60 um, with
           the 82 test pins up to 3,120.96  the 82 test pins up to 3,120.96
           um, ``clk``, ``rst_n``,          um, ``clk``, ``rst_n``,
           ``aclk`` and ``aresetn`` at      ``aclk`` and ``aresetn`` at
           3,122.88 to 3,128.64 um, and     3,122.88 to 3,128.64 um, and
           the 113 AXI and ``irq`` pins     the 113 AXI and ``irq`` pins
           from 3,130.56 um                 from 3,130.56 um
========== ================================ =================================

The outline goal of the top's limits is at most 8,125,000 um2. Release
1.2's die missed it, because the two-row floorplans tried at that size did
not route (Run record: top floorplans at the outline goal). The stacked die
meets it (Run record: stacked branch strips at the outline goal), at
8,057,302 um2 in release 2.0 and 8,087,920 um2 in release 2.1.

The keep-out at the north-east corner is left for the SoC's fuse bank. Its
side is a quarter of the die height. It holds no cells and no rows, and the
top's database obstructs Metal1 to Metal5 over it. The top's TopMetal1 and
TopMetal2 supply straps run through it, and no signal wire of the top lies
in it. The SoC may use Metal1 to Metal5 inside the keep-out.

Over the rest of the block every metal layer is taken. The top routes
signals up to TopMetal1, its grid uses TopMetal1 and TopMetal2, and the
strips obstruct Metal1 to TopMetal1, so the SoC routes no signal over the
block outside the keep-out. The top's LEF obstructs all seven metal layers
over the die, except Metal1 to Metal5 and their vias over the keep-out,
where only the TopMetal1 and TopMetal2 obstructions remain. Its OVERLAP
obstruction is the die less the keep-out, so a placer that reads the
rectilinear outline can place the fuse bank's cells in the square.

6 Supply and IR drop
====================

The block has one supply pair at 1.20 V nominal (1.08 V at the slow
corner, 1.32 V at the fast corner). The SRAM supplies are joined to it
inside. The supply pins of release 2.1 are listed below, each strap by its
centre.

====== =========== ========================================================
pin    layer       shapes
====== =========== ========================================================
VDD    TopMetal2   30 horizontal straps: 26 at 75.60 um pitch from y 75.36
                   to 1,965.36 um and one at y 1,041.28 um, 4.00 um wide,
                   one in the south row channel at y 502.00 um, 4.00 um
                   wide, and two in the middle row channel, at y 994.00 um
                   (2.00 um wide, on the channel's south edge) and at y
                   998.24 um (2.48 um wide)
VSS    TopMetal2   30 horizontal straps: 27 at 75.60 um pitch from y 37.56
                   to 2,003.16 um and one at y 1,003.48 um, 4.00 um wide,
                   one in the north row channel at y 1,502.00 um, 4.00 um
                   wide, and one in the south row channel at y 496.58 um,
                   2.84 um wide
====== =========== ========================================================

The straps on the 75.60 um pitch and those at y 496.58, 998.24, 1,003.48
and 1,041.28 um run across the core from x 9.60 to 4,012.32 um. On the
pitch, VDD and VSS alternate every 37.80 um. The other row-channel straps
cover the strips only, the VDD ones from x 9.60 to 3,010.50 um and the VSS
one from x 22.10 to 2,972.70 um. The grid cuts the middle channel's VDD
strap to 2.00 um on the channel's edge, where it reaches none of the
channel's TopMetal1 stubs, so the finish stage adds the strap at y 998.24
um, and the VSS strap at y 496.58 um in the south channel, which had none.
Against release 2.0, the straps across the core reach 7.68 um further
east, the VSS strap at y 2,003.16 um is added, the two straps off the pitch
lie 1.89 um further north, and the row channels' straps are those above.
The IR analysis holds every pin shape at the supply, so the SoC's grid
must join every strap of both nets.

Inside the top, its own TopMetal1 straps (2.20 um wide, VDD and VSS
37.80 um apart) cover the west and east columns, the keep-out included,
and reach into the row channels as stubs. Over a strip the TopMetal2
straps drop onto the strip's supply pins, 38 VDD and 38 VSS straps on
TopMetal1, 2.20 um wide at 75.60 um pitch over the strip's full height.

The static IR-drop limit of 2.5% per rail is shared between the levels,
because their drops add (Stilt-ACQ specification, section 8). Each
sign-off measures its own level with ideal supplies at that level's supply
pins, TopMetal1 in a branch and TopMetal2 at the top. The table gives the
shares and the measured drops.

============== ======= ================== ================== ==================
level          share   VSS                VDD                run
============== ======= ================== ================== ==================
``acq_branch`` 1.5%    0.065%             0.057%             branch sign-off
``stilt_acq``  1.0%    0.162%             0.210%             top sign-off
added          2.5%    0.227%             0.267%             ``make ir-levels``
============== ======= ================== ================== ==================

The figures are those of release 2.2's build, and the added drop is
the sum of the two sign-off drops. The top's worst VSS drop lies at x
3,525.84 um, y 945.00 um, at an SRAM input diode beside the map column,
and its worst VDD drop at x 1,551.32 um, y 1,008.81 um, in the middle row
channel. The drop in the
SoC's own grid up to the TopMetal2 straps is not included in any of these
figures. No dynamic drop was analysed.

7 Power
=======

Power was computed by the sign-off of each level on the final netlist with
its extracted parasitics, in ``func`` at the typical corner
(typ_1p20V_25C), with ``clk`` at 8.680 ns and ``aclk`` at 17.360 ns. The
activity comes from the testbench's sustained workload run
(``test=workload``), 2.94 ms of operation simulated without cell delays, so
glitch power is left out. Every pin was annotated from that run. The table
gives the figures of release 2.2's build.

============== ============== =============================================
level          power          run
============== ============== =============================================
``acq_branch`` 13.99 mW       branch sign-off
``stilt_acq``  72.35 mW       top sign-off, in which each branch counts at
                              the 13.99 mW of its own run
                              (55.94 mW for four)
============== ============== =============================================

The top's own cells and map macros take the remaining 16.41 mW. These
figures are estimates, because they rest on the typical corner alone and on
activity without cell delays. Power was not computed at the slow or fast
corner, nor with activity from a simulation with cell delays.

8 Scan
======

Scan is full, in 40 chains at the top's ports. ``test_mode`` opens every
clock gate through its test enable and passes both resets straight from
their ports, and ``scan_en`` selects the scan input of every scan flop. Both
must be low in functional operation. The chains are stitched by location
after placement, and no chain mixes ``clk`` and ``aclk``. The table gives
their lengths (scan chain reports of release 2.2's build, which equal
release 2.1's).

============= ============== ======== ==========================================
port bits     level          clock    flops per chain
============= ============== ======== ==========================================
0 to 6        ``stilt_acq``  ``clk``  582, except 581 at bit 0
7             ``stilt_acq``  ``aclk`` 121
8 to 15       ``u_branch0``  ``clk``  277 at even bits, 278 at odd bits
16 to 23      ``u_branch1``  ``clk``  277 at even bits, 278 at odd bits
24 to 31      ``u_branch2``  ``clk``  277 at even bits, 278 at odd bits
32 to 39      ``u_branch3``  ``clk``  277 at even bits, 278 at odd bits
============= ============== ======== ==========================================

The top holds 4,194 scan flops and each branch 2,220, 13,074 in all. The
longest chain takes 582 shift cycles, 23.28 us at the 40 ns shift period.
In release 2.2's build the scan shift simulation
(``make scan-shift``) on the final netlists shifted every chain through
its reported length. It does
not check timing.

The test ports are timed at 16 ns input and output delay in ``shift``, on
``aclk`` for bit 7 and on ``clk`` for the others. Capture is not a mode of
the sign-off. The worst hold slack in ``shift`` is +0.076 ns at the
fast corner (top sign-off of release 2.2's build).

9 Hand-off views
================

``make final views LEVEL=<level>`` builds every view of a level from a
clean checkout into build/<level>/, with <level> ``acq_branch`` or
``stilt_acq``. The stacked outline is the default, and ``OUTLINE=two_row``
builds release 1.2's layout into build/two_row/<level>/ instead. The branch
is built first, because the top is built on the routed branch's views. The
table lists the views.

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

The table gives both abstracts as built in release 2.2's build; their
sizes, pins and obstructions are release 2.1's (``make load-views``
checks the top's keep-out with scripts/check_abstract.py).

============== =================== ========================= ==================
level          size (um)           pins                      obstruction
============== =================== ========================= ==================
``stilt_acq``  4,021.92 x 2,010.96 signals on Metal3 (west   Metal1 to
                                   and east) and Metal4      TopMetal2 over the
                                   (south), supply on        die, Metal1 to
                                   TopMetal2 (section 6)     Metal5 open over
                                                             the keep-out;
                                                             OVERLAP outline of
                                                             the die less the
                                                             keep-out
``acq_branch`` 2,895.36 x 483.84   25 west and 168 east on   Metal1 to
                                   Metal3 at 1.26 um pitch,  TopMetal1 over the
                                   supply as 38 VDD and 38   strip, y 3.15 to
                                   VSS straps on TopMetal1,  480.69 um
                                   2.20 um wide at 75.60 um
                                   pitch
============== =================== ========================= ==================

In release 2.0 the top was 4,014.24 x 2,007.18 um with 28 VSS straps, and
its abstract obstructed Metal1 to Metal5 over the keep-out as well. At the
SoC boundary the size, the east pins, the two northern west pin rows,
``smp_valid``, the supply straps and the keep-out's obstruction change, so
no view of release 2.0 can stand in for a view of release 2.1.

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
branch and 3,749 at the top in release 2.2's build).
The SPEF names the antenna diodes and belongs to views/<level>.v. The
stage then reads that netlist and SPEF in plain OpenSTA and fails unless
``report_parasitic_annotation`` finds every driver annotated (report
reports/views_annotation_<corner>.rpt). On that build the check found
every driver annotated at both levels and all three corners.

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
from it to a register and to an output port, at each corner. In release
2.2's build it passed at both levels and all three corners.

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
of release 2.2's build (commit 6029436), with the flow's extraction
scaled per corner.

========= ========= ================= =================
mode      corner    setup (ns)        hold (ns)
========= ========= ================= =================
``func``  slow      +0.088            +0.183
``func``  typ       +2.415            +0.102
``func``  fast      +3.156            +0.038
``shift`` slow      +15.617           +0.183
``shift`` typ       +18.887           +0.102
``shift`` fast      +20.575           +0.038
========= ========= ================= =================

In ``func`` the worst setup path at the slow corner lies inside
``u_branch0``, from ``u_wipe.wiped_q[7]`` to ``u_wipe.cross_product[23]``.
At the typical corner it runs from ``u_branch3``'s
``u_sweep.last_segment[12]`` register to ``scan_out[36]``, at the fast
corner from its ``u_fft.twiddle_first[7]`` register to ``scan_out[32]``,
and in ``shift`` from ``rst_n`` to the configuration clock gate's enable
(``u_regs.u_config_gate``; at the fast corner to the reset pin of
``dmd_track``). The worst hold path runs from ``u_branch1``'s
``psum_data[19]`` register to ``u_psum.data_q[59]``. The run found no
unannotated net and no failing case.

The flow's extraction reads long paths of the top more slowly than the
sign-off's own. The route stage's ECO reads +0.093 ns on the flow's
extraction where the top's sign-off reads +0.264 ns, and in the
development build of commit 3cf2e00 the register read path from
``req_raddr[2]`` to ``rdata[7]`` read -0.109 ns flat against +0.043 ns at
sign-off. An SoC that times the top on its SPEF views will therefore see
less setup slack than the sign-off figures of section 1.

The next table gives the worst path across the branch edge in each case,
its slack on the Liberty view, and the range of the model error over the
20 compared paths of each check (release 2.2's build, commit 6029436).

========= ========= ======= ================= ================= =================
mode      corner    check   flat (ns)         Liberty (ns)      error range (ns)
========= ========= ======= ================= ================= =================
``func``  slow      setup   +0.760            +1.104            +0.083 to +0.344
``func``  slow      hold    +0.183            +0.309            -0.004 to +0.155
``func``  typ       setup   +2.415            +2.491            +0.069 to +0.175
``func``  typ       hold    +0.102            +0.195            +0.013 to +0.098
``func``  fast      setup   +3.156            +3.219            +0.053 to +0.115
``func``  fast      hold    +0.038            +0.112            +0.028 to +0.076
``shift`` slow      setup   +16.643           +16.711           -0.114 to +0.344
``shift`` slow      hold    +0.183            +0.309            +0.123 to +0.327
``shift`` typ       setup   +19.456           +19.493           -0.064 to +0.174
``shift`` typ       hold    +0.102            +0.195            +0.091 to +0.218
``shift`` fast      setup   +21.003           +21.015           -0.050 to +0.080
``shift`` fast      hold    +0.038            +0.112            +0.073 to +0.165
========= ========= ======= ================= ================= =================

The model's setup and hold constraints at a branch input are single values
that do not depend on the input slew, the reset pin included, where the
flat run checks recovery and removal. A top net that reaches a branch pin
with a slow edge is therefore timed optimistically. At the slow corner this
reaches 0.344 ns of setup in ``func`` and in ``shift``, at the scan input
of ``u_branch1``'s ``u_sweep.read_data[120]`` register. Hold across the
branch edge is modelled optimistically by up to 0.327 ns in ``shift`` at
the slow corner, from ``rst_n`` to the reset pin of ``u_branch1``'s
``u_fft.g_slot[3].slot_word[14]`` register. An
integrator who times the top on the Liberty views should keep at least
0.40 ns of setup margin and 0.35 ns of hold margin across the branch edge,
or time it flat.

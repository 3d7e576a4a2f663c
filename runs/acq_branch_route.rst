.. ===========================================================================
.. acq_branch_route.rst  Clock tree, routing and views of the branch
.. ===========================================================================

========================================================
Run record: clock tree, routing and views of acq_branch
========================================================

1 What was run
==============

``make final LEVEL=acq_branch`` and ``make views LEVEL=acq_branch`` on the
placed branch (1,530.72 x 926.10 um, 51.9% at the floorplan), through
flow/cts.tcl, flow/route.tcl (global, then detailed), flow/finish.tcl,
flow/gds.py and flow/views.tcl. Two development runs on the earlier
placement (1,515.84 x 941.22 um) came first. Repair sees the slow corner
with 1.12 times the kit's nominal wire capacitance and the fast corner with
0.88 times, the spread that the sign-off extraction puts on the kit's
nominal rules. Setup is repaired in func, with ``scan_en`` and ``test_mode``
held low, and hold with both free, so that shift paths are repaired too.

2 Clock tree
============

The tree builder takes leaf clusters of 8 and root buffers every 100 um. It
skipped three H-tree levels of the FFT's butterfly clock and left two nets
with 16 loads, over the kit's fanout limit of 8::

    Split clock net clknet_1_1_0_u_fft.butterfly_clock: 16 loads in 2 groups
    Split clock net clknet_1_0_0_u_fft.butterfly_clock: 16 loads in 2 groups
    Clock nets over fanout 8: 0

Each such net now gets one buffer of its driver's cell for every 8 loads,
so the whole subtree gains one level alike. The three SRAM clock pins are
taken off the clock before the tree is built and hung afterwards on the
tree net whose arrival is 0.5 ns ahead of the registers' mean at the slow
corner, through one sg13g2_buf_8 each. The table gives the arrivals at the
slow corner after the tree (estimated wires).

================================ ========== ========== ========== =====================
sink                             registers  target     reached    tap
================================ ========== ========== ========== =====================
u_fft.u_work.u_macro/A_CLK       2.313 ns   1.813 ns   1.800 ns   clknet_0_clk_regs
u_sweep.u_ps0.u_macro/A_CLK      2.314 ns   1.814 ns   1.816 ns   clknet_1_0_0_clk_regs
u_sweep.u_ps1.u_macro/A_CLK      2.313 ns   1.813 ns   1.805 ns   delaynet_34_clk
================================ ========== ========== ========== =====================

After routing (extracted, clock port undriven as in the views) the SRAM
pins lead the registers' mean of 1.945 ns by 0.45 to 0.56 ns at the slow
corner and by 0.21 to 0.25 ns at the fast corner. The 404 registers on the
functional port paths lie within 0.208 ns of the mean at the slow corner
(0.083 ns at the fast), against the sign-off's bar of 2% of the period
(0.174 ns) or 300 ps.

3 Hold margin
=============

The first development run repaired hold with a margin of 0.05 ns. After
routing and extraction the fast corner missed by 18 ps on 5 shift paths
(Q to SCD), all in the sweep engine::

    u_sweep.beat_due_reg/SCD (sg13g2_sdfrbp_1)    0.86    0.85   -0.02 (VIOLATED)

The margin went to 0.10 ns at both repairs (after the tree and at global
route). The second development run then held +0.030 ns, but the build on
the current placement again missed one shift path by 20 ps::

    ps_wr_data[3]_reg/SCD (sg13g2_sdfrbp_1)    0.94    0.92   -0.02 (VIOLATED)

This flow's own extraction at the fast corner (flow/views.tcl and a func
and shift check in one-corner sessions) reads the build's worst hold as
-0.020 ns. The sign-off, with its own extraction, reads +0.011 ns in both
modes (section 6), so the build passes, but with 11 ps to spare. The
estimate at global route reads these short scan paths about 0.12 ns more
optimistic than extraction does. A hold repair on extracted parasitics
after detailed routing is the next change, and is not yet in the flow. The
build carries 475 hold buffers from the tree stage and 40 from global
route, 514 of them sg13g2_dlygate4sd3_1.

4 Figures
=========

The table follows the build through its stages. Setup is func at the slow
corner and hold is the worse of both modes at the fast corner. Up to global
route the wires are estimated with both corners loaded; the final row is
from the extraction, one corner per session.

=================== ========== =========== ========== ========== ====== ================
stage               WNS (ns)   TNS (ns)    hold (ns)  overflow   DRC    area (um2)
=================== ========== =========== ========== ========== ====== ================
placement           0.000      0.000       -0.192     --         --     730,850 (53%)
clock tree          -0.033     -0.058      +0.050     --         --     773,842 (56%)
global route        -1.127     -40.449     -0.077     0          --     773,842
after repair        -0.324     -3.849      +0.100     0          --
after antennas      -0.324     -3.860      +0.100     0          --
detailed route      --         --          --         --         0
final, extracted    +0.152     0.000       -0.020     --         0      776,279 (56%)
sign-off            +0.209     0.000       +0.011     --         0      396,354 cells
=================== ========== =========== ========== ========== ====== ================

The sign-off's area is the cell area alone (no macros, fill or diodes); the
flow's is the design area with the macros.

Global route used 20.4% of the resources (Metal2 45.2%, Metal3 46.0%) with
no overflow. Antenna repair placed 40 diodes and 19 jumpers at global route,
and the checker found no antenna violation after detailed routing.

The routed layout is in runs/acq_branch_route.png.

5 Views
=======

``make views`` wrote the abstract LEF, the netlist, the pin order and, in
one session for each corner, the Liberty view and the SPEF of that corner to
build/acq_branch/views/, and copied the LEF and the three Liberty files
into build/acq_branch/abstract/, where the top's floorplan, placement and
sign-off configuration read them. The views take the clock port undriven
and both test inputs free.

6 Sign-off
==========

``signoff run signoff/acq_branch.toml --out build/signoff/acq_branch -j 4``
ran on build/acq_branch/final.odb and final.gds. Every layout, timing and
deck check passed::

    PASS  routing      6 of 6 items passed, 170 s
    PASS  antenna      1 of 1 items passed, 180 s
    PASS  electrical   19 of 19 items passed, 187 s
    PASS  slack        42 of 42 items passed, 188 s
    PASS  lvs          11 of 11 items passed, 314 s
    PASS  clocks       10 of 10 items passed, 388 s
    PASS  drc          3 of 3 items passed, 950 s
    SIGNOFF FAIL acq_branch (not signed off): 27 passed; failed: structure, record; not applicable: frozen, rebuilt, levels, goals, faults

The sign-off's figures for the layout are listed below.

========================== ==========
figure                     value
========================== ==========
setup_slack_ns             0.209
hold_slack_ns              0.011
clock_latency_ns           2.166
clock_skew_ns              0.504
port_skew_ns               0.339
clock_slew_ps              50.9
wire_length_um             1,140,941
router_violations          0
drc_violations             0
ir_drop_pct                0.072
power_mw                   14.27
========================== ==========

The two failures lie outside these stages. ``structure`` finds six unread
inputs (``nco_corr[0]`` to ``nco_corr[4]`` and one more) not listed under
``[[allow]]``, and ``record`` wants a row for the branch in runs/signoff.csv
from a run with ``--record``.

7 Open
======

- Hold at the fast corner has 11 ps at sign-off. The flow has no hold
  repair on extracted parasitics yet.
- The views leave both test inputs free, so the ``scan_en`` paths, which
  the flow repairs only for hold, show in the slow view at -0.69 ns (SCE
  pins). Sign-off holds ``scan_en`` by case analysis in both modes and does
  not time them.
- The fanout report of the views lists three nets over 8 (9 to 14 loads),
  each with antenna diodes among its loads. Without the diodes each is
  within 8, and the sign-off's electrical check, which sets diodes aside,
  passed.

8 Diodes at SRAM inputs
=======================

Cause
-----

A stricter reading of the kit's antenna deck, which gives a gate no credit
for a diode or driver that only a higher layer joins (the reading that
``signoff help closing`` gives for IHP), was run by hand on the branch's
GDS of release 1.1 (commit 435aeb1). It is an analysis, not a project
check. It marked six gates inside the FFT macro ``u_fft.u_work.u_macro``,
at x 1,294.9 and 1,317.8 um, y 153 to 160 um of the branch, about 40 um in
from the macro's address pins, with a sum of partial ratios up to 264 on
Metal3 and above, against 200. The same reading of the macro's own GDS
from the kit marked nothing, and the functional address nets at those
pins, each driven by an ``sg13g2_buf_2``, span 318 to 370 um, so the area
is the branch's wiring on Metal3. The same reading of the top's GDS of
release 1.1 (15 minutes) marked these six gates in the branch cell and
nothing else.

Change
------

Before global routing, each SRAM input whose net spans more than 150 um
gets an ``sg13g2_antennanp`` beside its pin, just outside the macro's halo,
so that the router joins it to the pin on the low layers (flow/route.tcl).
The branch gets 74, the top 269 at its map macros.

Runs
----

Development build, branch stages from global route on::

    SRAM input diodes: 74
    FIGURES repaired   setup -0.194 ns  tns -1.441 ns  hold 0.002 ns
    FIGURES antenna    setup 0.254 ns  tns 0.000 ns  hold 0.092 ns
    FIGURES route      setup 0.242 ns  tns 0.000 ns  hold -0.013 ns
    FIGURES eco        setup 0.246 ns  tns 0.000 ns  hold 0.053 ns

The stricter reading of the new GDS marked nothing (6 minutes). The
branch's sign-off on that layout (``signoff run signoff/acq_branch.toml
--record``) gave SIGNOFF PASS: setup +0.285 ns, hold +0.082 ns, DRC, LVS
and antenna clean, cell area 397,020 um2 (396,724 before).

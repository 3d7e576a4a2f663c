.. ===========================================================================
.. integration.rst  Notes for the SoC integrator
.. ===========================================================================

================================
Stilt-ACQ integration notes
================================

1 Deliverables
==============

Stilt-ACQ is delivered as the hardened top ``stilt_acq`` with the partition
``acq_branch`` inside it. The views listed below are built by the Makefile
from a clean checkout. The state of each view (built, estimated or not yet
built) is given in the README's results table.

============== ===================================================
view           content
============== ===================================================
GDS            layout of each level
LEF            abstract of each level, supply pins on the top metal
Liberty        timing view per corner (slow, typical, fast)
netlist        final Verilog netlist of each level
SPEF           parasitics per corner
SDC            constraints per mode (``func``, ``shift``)
pin order      the top's pin list by edge, for the modem's top level
============== ===================================================

2 Clocks
========

``clk`` (115.2 MHz) and ``aclk`` (57.6 MHz) must come from one source, with
``aclk`` divided from it so that every ``aclk`` rising edge coincides with
a ``clk`` rising edge. The skew between the two ports must stay within
0.15 ns at every corner. The constraints add this figure to the setup and
hold uncertainty of all paths between the clocks, so a larger skew is not
covered by the sign-off. Both clocks must run while either reset is low.

3 Resets
========

``rst_n`` and ``aresetn`` are asynchronous at the ports and are
synchronized inside, in assertion and release. Each must be held low for at
least 8 ``aclk`` cycles. ``rst_n`` alone resets the core and leaves the AXI
side answering with ready low until the core is up again. ``aresetn``
alone resets only the AXI side (Stilt-ACQ interface, section 5).

4 Keep-out
==========

The north-east square of side a quarter of the die height is left free for
the SoC's fuse bank: no cells and no routing on Metal1 to Metal5 inside it.
TopMetal1 and TopMetal2 may cross it.

5 Power
=======

The top's supply straps are on TopMetal2. The static IR-drop budget of
2.5% per rail is shared as 1.5% inside a branch and 1.0% at the top, so the
SoC's grid must deliver the supply at the TopMetal2 straps within its own
share.

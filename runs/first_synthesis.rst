.. ===========================================================================
.. first_synthesis.rst  First synthesis, power stage and lane count
.. ===========================================================================

==========================================
Run record: first synthesis of both levels
==========================================

1 What was run
==============

``make synth`` for ``acq_branch`` and ``stilt_acq`` (flow/synth.tcl,
slow-corner mapping, buffers and ties counted apart), first on the RTL as
written and then at each legal ``SWEEP_LANES`` by pointing ``PKG_FILE`` at
a copy of the package with the lane count changed.

2 Power stage
=============

The first branch synthesis gave 35,681 cells, 28,213 of them logic, against
16,000 planned. The synthesis report put 15,200 of them in the power stage,
which computed the eight squares of a pass-3 butterfly in parallel although
a butterfly arrives only every four transform steps. The transform schedule
was changed so that the power stage takes a butterfly at step 1,566 + 4u and
writes the store word at step 1,572 + 4u (Stilt-ACQ specification, section
3.6), and the power stage was rewritten to compute one power per step with
a single pair of 15-bit squarers on the folded magnitudes.

The table gives the power stage alone, mapped with the flow's settings.

============================== ======== ============ ======
version                        cells    area (um2)   flops
============================== ======== ============ ======
eight squares in parallel      12,714   141,074      423
one power per step             2,607    32,135       147
============================== ======== ============ ======

The longer transform exposed a fault: the pass-3 load condition of the FFT
fired a 65th time at step 1,821 and handed the power stage a stale
butterfly marked first, which the sweep took for a new spectrum and which
shifted the segment number of every slot. The testbench's workload run
showed it as PEAK (11, 36) with 0x00432A14 where the model gave (11, 37)
with 0x007BD6FB. The load condition now stops after butterfly 63.

3 Lane count
============

The logic cells at each lane count are below.

============ ============ ============ ============
L            branch       top          placed total
============ ============ ============ ============
2            20,615       21,277       103,737
4            21,351       21,509       106,913
8            22,796       22,118       113,302
============ ============ ============ ============

L = 2 comes nearest the planned 78,000 and was set. The design stays about
a third over the plan, 29% in a branch and 52% at the top. All eleven
testbench runs pass at L = 2 in 30.3 s of simulation.

4 Not run
=========

The counts at L = 4 and 8 are from synthesis only; neither was placed.

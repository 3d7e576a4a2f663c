.. ===========================================================================
.. mutants.rst  Mutants and coverage of the testbench
.. ===========================================================================

==========================================
Run record: mutants and coverage
==========================================

1 What was run
==============

``signoff run signoff/NAME.toml --only mutants -j 4`` and ``--only
coverage`` at both levels, on the eleven runs of the first testbench, then
again after new stimulus. The bars are 26 of 30 mutants over all modules,
14 of 20 in control logic, and 90% of lines and of branches.

2 First runs
============

The first mutants runs missed the bar at both levels::

    stilt_acq   fail all: 83.333 % (at least 85), 25 of 30 caught
    acq_branch  fail all: 76.667 % (at least 85), 23 of 30 caught

Coverage passed at once: 99.9% of lines and 99.7% of branches at the top,
100% and 99.8% in the branch.

3 Diagnosis and new stimulus
============================

Each survivor was traced to the port-visible behaviour it changes, and the
runs were given the stimulus that shows it.

================================= ============================================
survivor                          stimulus added
================================= ============================================
a bit of the power squarer sum    POWER_SHIFT 0 in ``missing``: the error is
                                  always +2, which a shift of 8 hides
a bit of a slot's segment number  a five-segment gap in a sweep window, so a
                                  later dwell starts on segment 19
branch acquisition clear on STOP  STOP while a dwell's last spectrum is
                                  stored, then START (``restart``)
map read beside the peak check    an AXI map read of the peak's macro during
                                  the neighbor reads, after each decision
lost resets                       random start states on the new ``restart``
                                  run
================================= ============================================

The ``restart`` run also found a fault: a START whose ``acq_start``
reached the branches on the edge after the old dwell's last store write
left STATUS.SWEEPING set (``STATUS.end is 0x00000003, expected
0x00000001``). The top now arms for a sweep only from C+21.

4 Results
=========

The table gives the figures before and after the new stimulus (the
"after" mutants figures were taken before the fix of section 3).

============ ================ ================ ================= ==============
level        all, before      all, after       control, after    coverage after
============ ================ ================ ================= ==============
stilt_acq    25 of 30         27 of 30         19 of 20          100% / 100%
acq_branch   23 of 30         27 of 30         14 of 20          100% / 100%
============ ================ ================ ================= ==============

Coverage excludes two items, each with its reason in the configuration:
the reset synchronizer's test-mode bypass and the map's saturating add,
which no legal dwell count reaches.

5 Survivors left
================

The remaining survivors change nothing that a legal input sequence shows at
the ports within the bench's time:

* resets of registers that are always loaded before use (track offsets,
  the sweep's read index, the FFT's pass counter, the power stage's valid
  bit, whose word is shifted out before any write)
* ``disc_freq`` saturation, which no 12-bit input reaches: the largest
  derotated sample gives 16 * 8,385,040 = 134,160,640, below 2^27
* reads of the power bank that is not selected, whose data is not used
* the top's ``scaled_value[31]``, which needs a peak of 2^26 or more,
  about 17 full-scale dwells and 1.67 million edges
* ``dmd_bin`` loading on every loop update, while the running peak cannot
  change during tracking

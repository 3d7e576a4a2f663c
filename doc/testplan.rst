.. ===========================================================================
.. testplan.rst  Stilt-ACQ testbench stimulus, runs and expected files
.. ===========================================================================

================================
Stilt-ACQ test plan
================================

1 Testbench
===========

The top-level testbench drives ``stilt_acq`` with a stimulus that it
computes itself and compares the ports and registers with expected files
written by the reference model (``python3 model/gen_cases.py``, also
``make model``). The model and the testbench compute the same stimulus from
the parameters of each run, so no sample file is stored. The model is
bit-exact and cycle-exact at the ports for everything that the Stilt-ACQ
interface and the Stilt-ACQ specification fix. Where they leave the timing
open (map read latency, a reset in the middle of an AXI transfer), the
testbench checks by rule.

Expected files depend on ``SWEEP_LANES`` and are written for one value of
L per model run (``--lanes``, default 4).

2 Stimulus
==========

2.1 Time base
-------------

Edges are counted on ``clk`` from 0, the first rising edge of the
simulation. ``aclk`` rises at every even ``clk`` edge, so ``aclk`` edge n
is ``clk`` edge 2n. Every edge in this document is a ``clk`` edge. The
testbench changes its inputs at the falling edge of ``clk``, and an input
"at edge E" is the value that the design samples at E.

``rst_n`` and ``aresetn`` are low from time 0 and are first sampled high at
edge 32. Later resets are given per run (section 2.6).

2.2 Sample schedule
-------------------

Samples are presented in slots k = 0, 1, 2 and so on. Slot k is at edge::

    E_k = S0 + 4 * k + (sum of d over every phase step (j, d) with j < k)

At E_k ``smp_valid`` is high and all four branches' samples are presented,
unless slot k is missing. At every other edge ``smp_valid`` is low and
``smp_i0..3`` and ``smp_q0..3`` are 0. The run ends after edge ``END``,
and the last slot is the last one at or before ``END``.

The schedule can be changed in three ways, each given per run:

* A phase step (j, d), with d of 1 or more, delays every slot after slot j
  by d edges. It moves ``smp_valid`` to another phase of the four-cycle
  pattern.
* A missing slot j is not presented (``smp_valid`` low at E_j).
* An overrun (j, d), with d from 1 to 3, presents one extra sample at
  E_j + d with exactly the values of slot j, and is also a phase step
  (j, d). Slot j+1 therefore follows the extra sample by four edges. The
  design drops the extra sample and sets IRQ_STATUS.OVERRUN.

A slot whose edge falls from F - 16 to R + 32 of a core reset (section
2.6) is missing.

2.3 Signal generators
---------------------

The stimulus holds one carrier phase ``phase`` and one frequency word
``freq`` (32 bits, unsigned, modulo 2^32), one xorshift state ``z_b`` per
branch b (32 bits) and one 15-bit pilot register ``pilot``. They start as
follows.

============ ==============================================
register     initial value
============ ==============================================
phase        PH0
freq         F0
z_b          (SEED + b * 0x9E3779B9) mod 2^32, b = 0 to 3
pilot        0x7FFF
============ ==============================================

For every slot k, presented or missing, the steps below run in order.

1. For each branch b, ``angle_b = (phase[31:22] + POFS_b) mod 1024``, and
   the sine s and cosine c of ``angle_b`` are taken from the NCO's
   quarter-wave table T with the quadrant rule of the specification,
   section 3.2 (q = angle[9:8], index angle[7:0]).
2. ``sig_i_b = (AMP_b * c) >>> 11`` and ``sig_q_b = (AMP_b * s) >>> 11``.
3. For b = 0 to 3 in order::

       z_b  = xs(z_b)
       ni_b = (sext12(z_b[31:20]) * NA) >>> 11
       z_b  = xs(z_b)
       nq_b = (sext12(z_b[31:20]) * NA) >>> 11

4. If the slot is presented, ``chip = pilot[14]`` and for every branch::

       smp_i_b = sat12((chip ? -sig_i_b : sig_i_b) + ni_b)
       smp_q_b = sat12((chip ? -sig_q_b : sig_q_b) + nq_b)

   except that every sample of a slot with E_k at or after ``QUIET`` is 0.

   and then ``pilot = {pilot[13:0], pilot[14] ^ pilot[13]}``.
5. ``phase = phase + freq`` and ``freq = freq + D``, both modulo 2^32.

Here ``xs`` is the 32-bit xorshift step::

    z = z ^ (z << 13)
    z = z ^ (z >> 17)          (logical shift)
    z = z ^ (z << 5)

``sext12`` reads 12 bits as a signed value, ``>>>`` is an arithmetic shift
right and ``sat12`` limits a value to -2048 to 2047. The carrier advances on
missing slots, but the pilot advances only on presented slots, as the
design's does.

The pilot is set back to 0x7FFF before its next use in three cases:

* at the first presented slot after a core reset window (section 2.6)
* at the first presented slot with E_k at or after C + 17 of every CTRL
  write with START set, STOP clear and byte strobe 0 set (C = H + 1,
  section 2.4)
* at the start of the run (table above)

The second case aligns the stimulus pilot with the acquisition's first
sample, which the branch input register captures at E_k + 2, at or after
A = C + 19.

With ``D`` = 16 * SLOPE[r] the carrier moves exactly along the track of
rate r, and a carrier at ``BASE_FREQ + (bin << 22)`` falls on the center of
``bin``. The runs state ``F0`` as the value that puts the carrier on the
intended bin at the acquisition's first sample.

2.4 AXI writes
--------------

Every write is given as its handshake edge H (an even edge), its byte
address, its data and its byte strobes (0xF unless given). The testbench
raises ``axi_awvalid`` and ``axi_wvalid`` together after edge H - 2, so
the handshake is at H with the slave idle, and keeps ``axi_bready`` high.
The core performs the write at edge C = H + 1. Scheduled writes are at
least 16 edges apart.

The testbench reads registers and the map as it needs, but a read
handshake may only be at an edge H_r with no scheduled write from H_r to
H_r + 48, so that every read has been answered before the next write.

2.5 Edges relative to results
------------------------------

The acquisition time depends on L, so a later write or schedule change is
given relative to an edge of the run's own results file (section 3): the
edge ``done.i`` of decision i or the first read ``sweep.j`` of sweep j,
plus an offset. The testbench reads these edges from the expected results
before the run starts. The model uses the same values, which it has
computed by then. A relative slot item or END lies at least 16 edges after
its reference, and a relative write has its C at or after it.

=================== ========================================================
item                edge or slot
=================== ========================================================
write               H is the largest even edge at or before
                    reference + offset
phase step, missing j is the first slot with E_j at or after
slot, overrun       reference + offset
END, QUIET          reference + offset
=================== ========================================================

An item given as a plain number is a slot number (phase steps, missing
slots, overruns) or an edge (writes, resets, END, QUIET).

2.6 Resets
----------

A core reset is given as (F, R): ``rst_n`` is first sampled low at edge F
and first sampled high again at edge R. An AXI reset is given in the same
way for ``aresetn``. The model clears every core register except the map
at F + 8 and presents no sample from F - 16 to R + 32, so the exact edge at
which the core enters and leaves reset does not change the expected
results. The model does not predict responses of AXI requests cut by a
reset. The testbench checks them by the rules of the Stilt-ACQ interface,
section 5.

2.7 Run parameters
------------------

Every run is defined by the parameters below. Parameters that a run does
not give take the default.

========== ========== ==================================================
parameter  default    meaning
========== ========== ==================================================
S0         400        edge of slot 0
END                   last edge of the run
F0         0          carrier frequency word at slot 0
D          0          carrier frequency step per slot (signed)
PH0        0          carrier phase at slot 0
AMP_b      1000       carrier amplitude of branch b
POFS_b     0, 256,    carrier phase offset of branch b, 1/1024 cycle
           512, 768
NA         256        noise amplitude
QUIET                 edge from which every presented sample is 0
SEED       0x2545F491 noise seed
steps                 phase steps (j, d)
missing               missing slots j
overruns              overruns (j, d)
resets                core and AXI resets (F, R)
writes                AXI writes (H, address, data, strobes)
========== ========== ==================================================

3 Expected files
================

The model writes the files below into ``tests/cases/`` for each run and
each L. The first line of every file is a comment (``#``) that says the
file is generated and by which command. Numbers are decimal for edges and
``0x`` followed by eight hex digits for register and map values.

============================= ===============================================
file                          contents
============================= ===============================================
``<run>_l<L>.res``            results, one ``name value`` line each
``<run>_l<L>_<i>.map``        map after decision i, 4,096 lines
``<run>_l<L>_stop.map``       map as the run's STOP leaves it, 4,096 lines
``<run>_l<L>.dmd``            every change of a ``dmd_*`` output
============================= ===============================================

Line n of a map file (n = 0 to 4,095, after the first line) holds entry
(rate, bin) with n = 256 * rate + bin, the word read at MAP + 4n. An entry
written as ``xxxxxxxx`` has no single expected value (stop run, section
4.3) and is not compared.

A ``.dmd`` line reads ``edge field value``, where ``field`` is the port
name (``dmd_track``, ``dmd_update``, ``dmd_handoff``, ``dmd_rate``,
``dmd_bin``, ``dmd_freq``, ``dmd_corr0`` to ``dmd_corr3``) and ``edge`` is
the edge at which the output register takes the new value. Every output is
0 after reset, and only changes are listed.

The result names are listed below. Decisions are numbered from 1 in the
order of their DONE edge, and sweeps from 1 in the order of their first
read.

================== ==========================================================
name               value
================== ==========================================================
``sweep.j``        edge of the first store read of sweep j (``sweep_start``)
``done.i``         edge at which IRQ_STATUS.DONE is set by decision i
``<REG>.i``        register after decision i, for PEAK, PEAK_VALUE,
                   SEED_FREQ, SEGMENTS, SWEEP_CYCLES and STATUS
``IRQ_STATUS.i``   IRQ_STATUS at ``done.i`` + 2, after any clear written at
                   ``done.i`` or ``done.i`` + 1
``END``            last edge of the run, as resolved by the model
``<REG>.end``      register at the end of the run, for every readable
                   register from ID to SLOPE15
``<REG>.stop``     register as the run's STOP leaves it, for every readable
                   register from ID to SLOPE15 (stop run only)
================== ==========================================================

A register value after decision i holds from ``done.i`` + 1 up to the next
scheduled write. The map after decision i holds until the first sweep of
the next acquisition. The same holds for the registers and the map after
the STOP, from its edge C + 1.

4 Runs
======

4.1 Run list
------------

The testbench performs the eight runs below against the model. Each run
starts from the power-on reset of section 2.1 and ends after its edge END.

=========== ================================================================
run         purpose
=========== ================================================================
workload    Sustained workload. Three dwells with a Doppler rate, peak on
            the injected rate 11 and bin 37, hand-off and 4,000 edges of
            tracking. Prints ``FIGURE sweep_cycles`` (SWEEP_CYCLES) and
            ``FIGURE sweep_lanes`` (L).
peaks       Four acquisitions of one dwell with peaks at (0, 0), (15, 255),
            (15, 128) and (8, 64). The peaks at (0, 0) and (15, 128) fail
            the neighbor check, the other two are accepted. The first
            three also test the tie rule. A clear of IRQ_STATUS.DONE at
            each decision's edge or one edge later.
resets      Core reset alone in the middle of an acquisition, AXI reset
            alone, both together, each at the minimum length, then a full
            acquisition that must match the model (NCO phase, pilot and
            DWELLS cleared by the core reset).
registers   Register writes with byte strobes, DWELLS limits, writes to
            read-only, reserved and map addresses, two overruns, W1C of
            OVERRUN, and START with STOP in one write.
track       Acquisition with a non-zero BASE_FREQ, tracking while
            ``smp_valid`` steps through all four phases of the four-cycle
            pattern (round trip at each phase), then a second acquisition
            with another BASE_FREQ started during tracking, whose first
            loop update follows the hand-off strobe by one edge.
missing     Two dwells with POWER_SHIFT 0, one sample missing while the
            first dwell's last spectrum is transformed, just before its
            freeze, an overrun in the fourth segment and a gap of five
            segments in the first sweep window.
stop        DWELLS written as 0xFFFF (stored as 1,024). One dwell
            completes, then STOP during the second sweep. Then START
            during the sweep of an acquisition of one dwell, just after
            the top captures its peak's beat, and a third acquisition
            whose samples are all 0: its map and peak must be 0.
restart     STOP while the dwell's last spectrum is stored, then START
            with its ``acq_start`` at that spectrum's last store write,
            then the same START alone at the next acquisition's last
            store write. Starts from random register values
            (``+verilator+rand+reset+2``).
=========== ================================================================

The largest dwell count cannot be run to its decision. At L = 4 a dwell
takes about 82,000 edges, so 1,024 dwells take about 84 million edges,
against about 1.5 million for all runs together. The stop run therefore
shows that DWELLS stores 1,024, that the first dwell writes the map and
that the second adds to it, and that STOP ends the acquisition without a
decision. The saturating map add cannot be reached at the ports at all. The
largest sum of one dwell is 4 * 16 * 65,535 = 4,194,240, and 1,024 such
dwells give 4,294,901,760, which is below 2^32 - 1. The model's self-test
covers the saturating add. It also checks the loop arithmetic of the
specification, section 5: the NCO words equal those of loops without the
mean step, the pll_b sum to R, and fll is their mean rounded down.

The edges of each run (END + 1) at each L are listed below.

=========== ========== ========== ==========
run         L = 2      L = 4      L = 8
=========== ========== ========== ==========
workload       301,397    252,245    227,670
peaks          407,698    342,162    309,395
resets         132,157    115,773    107,582
registers        2,001      2,001      2,001
track          204,993    172,225    155,842
missing        199,666    175,090    166,899
stop           345,329    310,545    292,646
restart        137,418    137,418    137,418
total        1,730,659  1,507,459  1,399,453
=========== ========== ========== ==========

4.2 Configuration blocks
------------------------

Most writes come in configuration blocks. A block at edge H0 writes the
listed registers in the order given, one every 16 edges from H0, then
SLOPE0 to SLOPE15 from the named table, then CTRL = 0x1 (START). A block
without a table writes its registers and then START. Every write has byte
strobes 0xF. The slope tables are given below, from SLOPE0 to SLOPE15, as
signed values (the register holds the 16-bit two's complement).

============== ===========================================================
table          SLOPE0 to SLOPE15
============== ===========================================================
SPREAD         -192, -168, -144, -120, -96, -72, -48, -24, 0, 24, 48, 72,
               96, 120, 144, 168
TIE_LOW_RATE   0, 1, -40, 48, -56, 64, -72, 80, 0, 96, -104, 112, -120,
               128, -136, 144
TIE_MAGNITUDE  -40, 48, -56, 1, 64, -72, 80, -88, 96, -104, 112, -120, -1,
               128, -136, 0
RATE15         -120, -112, -104, -96, -88, -80, -72, -64, -56, -48, -40,
               -32, -24, -16, -8, 0
============== ===========================================================

Rows whose slopes round to the same offsets over the 16 segments of a dwell
hold equal map values, so TIE_LOW_RATE makes rates 0, 1 and 8 tie (rate 0
wins), TIE_MAGNITUDE makes rates 3, 12 and 15 tie (rate 15 wins on its
slope of 0), and RATE15 makes rates 14 and 15 tie (rate 15 wins).

4.3 Run parameters
------------------

The parameters of each run follow. Parameters not listed take the defaults
of section 2.7. Register values are hexadecimal.

**workload**

=========== ===============================================================
parameter   value
=========== ===============================================================
F0          0x1B73F378
D           1152 (16 * SPREAD[11])
END         done.1 + 4000
block 100   POWER_SHIFT 8, DWELLS 3, THRESHOLD 186A0, NBR_RATIO 4,
            LOOP_GAIN 81A, BASE_FREQ 12345678, IRQ_ENABLE 1, SPREAD
=========== ===============================================================

**peaks**

=================== ========================================================
parameter           value
=================== ========================================================
F0                  0x40000000
steps               (done.2 + 1000, 1)
END                 done.4 + 600
block 100           IRQ_ENABLE 7, POWER_SHIFT 8, THRESHOLD 3E8, NBR_RATIO
                    18, LOOP_GAIN 81A, BASE_FREQ 40000000, TIE_LOW_RATE
block done.1 + 1500 NBR_RATIO 4, BASE_FREQ 40400000, TIE_MAGNITUDE
block done.2 + 1500 NBR_RATIO 18, BASE_FREQ 60000000, RATE15
block done.3 + 1500 NBR_RATIO F, BASE_FREQ 30000000, SPREAD
writes              IRQ_STATUS = 0x1 at done.i + 0, for i = 1 to 4
=================== ========================================================

The neighbor ratios sit between the limits for five and for eight
neighbors. At (0, 0) and (15, 128) the peak and its five neighbors give
4 * N * V / S of about 20, so a ratio of 24 (0x18) rejects them, while a
count of eight neighbors would accept them. At (8, 64) the eight neighbors
give about 16, so a ratio of 15 accepts the peak, while a count of five
would reject it.

The write at ``done.i`` + 0 has H = ``done.i`` - 1 for an odd ``done.i``,
so its C meets the setting of DONE on the same edge and DONE stays set. For
an even ``done.i`` the clear follows one edge later and DONE is cleared.
The phase step gives decisions 3 and 4 the other parity, so both cases
occur at every L.

**resets**

=============== ===========================================================
parameter       value
=============== ===========================================================
F0              0x181B6780
D               -1920 (16 * SPREAD[3])
resets          core (20000, 20016), AXI (24000, 24016), core (27000,
                27016) and AXI (27000, 27016)
steps           (sweep.1 + 1000, 1972)
END             done.1 + 1500
block 100       POWER_SHIFT 8, THRESHOLD 3E8, NBR_RATIO 4, LOOP_GAIN 81A,
                BASE_FREQ C00000, DWELLS 2, SPREAD
block 30000     POWER_SHIFT 8, THRESHOLD 3E8, NBR_RATIO 4, LOOP_GAIN 81A,
                BASE_FREQ C00000, SPREAD
=============== ===========================================================

The first acquisition never finishes. The second runs with DWELLS at its
reset value of 1. Its phase step of 1,972 edges in the sweep window moves
the segment ends, but not the decision, so that a segment ends on the
first edge of the seed multiplication (B + 13), which the runs without it
never meet. In those a segment ends 1,999 edges before the decision.

**registers**

=========== ===============================================================
parameter   value
=========== ===============================================================
overruns    (10, 2) and (250, 3)
END         2000
=========== ===============================================================

The writes of this run are listed below (strobes 0xF unless given).

======= ======== ============ ======= =====================================
H       address  data         strobes expected effect
======= ======== ============ ======= =====================================
100     0x014    0x00000000           DWELLS = 1
116     0x014    0x000007D0           DWELLS = 1024
132     0x014    0x00000401           DWELLS = 1024
148     0x01C    0xA5A5A5A5   0x5     BASE_FREQ = 0x00A500A5
164     0x01C    0x3C3C3C3C   0xA     BASE_FREQ = 0x3CA53CA5
180     0x024    0xFFFFFF17           NBR_RATIO = 0x17
196     0x028    0xFFFFFFFF           LOOP_GAIN = 0xFFF
212     0x018    0x000000F3   0x2     POWER_SHIFT unchanged (0)
228     0x02C    0xFFFFFFFF           OKAY, PEAK unchanged
244     0x0F0    0x12345678           SLVERR
260     0x4134   0x12345678           SLVERR, map unchanged
276     0x07C    0xFFFF8001           SLOPE15 = 0x8001
292     0x010    0xFFFFFFFF           IRQ_ENABLE = 0x7
308     0x020    0xDEADBEEF   0xC     THRESHOLD = 0xDEAD0000
324     0x00C    0x00000002   0xE     nothing cleared (byte 0 not written)
700     0x00C    0x00000002           OVERRUN of slot 10 cleared
1400    0x004    0x00000003           STOP only
1416    0x014    0x00000007           DWELLS = 7
======= ======== ============ ======= =====================================

The overrun of slot 250 sets OVERRUN again after the clear, so
IRQ_STATUS.end is 0x2.

**track**

=================== ========================================================
parameter           value
=================== ========================================================
F0                  0xFCBC2A00
D                   -768 (16 * SPREAD[6])
steps               (done.1 + 400, 1), (done.1 + 800, 1), (done.1 + 1200,
                    1), (done.1 + 1600, 1), (sweep.2 + 1000, 5; 6 at L = 8)
END                 done.2 + 1500
block 100           POWER_SHIFT 8, THRESHOLD 3E8, NBR_RATIO 4, LOOP_GAIN
                    81A, BASE_FREQ 0ABC0000, SPREAD
block done.1 + 2400 BASE_FREQ F0100000
=================== ========================================================

The first acquisition puts the carrier at bin 200 (-56). The second START
arrives while the loops track, so the NCOs must return to the new
BASE_FREQ at its A and the second seed must match.

The phase step in the second sweep window moves the fourth sample of a
group to B + 29 of the second decision (``done.2`` - 11), so that the
first loop update after the hand-off has its filter edge at B + 41 and its
``dmd_update`` at B + 43, the edge after the hand-off strobe. ``dmd_freq``
must be SEED_FREQ at B + 42 and carry that update only from B + 43. The
model checks the two strobes when it writes the run's files. In the other
runs the filter edges nearest a hand-off are at B + 36 and B + 52, and at
B + 40 (dropped) in the resets run.

**missing**

=============== ===========================================================
parameter       value
=============== ===========================================================
F0              0xFB3FAC00
D               1536 (16 * SPREAD[12])
missing         slot 16438
overruns        (3093, 1)
steps           (sweep.1 + 4000, 20480)
END             done.1 + 600
block 100       POWER_SHIFT 0, THRESHOLD 3E8, NBR_RATIO 4, BASE_FREQ
                400000, DWELLS 2, SPREAD
=============== ===========================================================

The acquisition's first sample is slot 14, so slot 16438 is the 41st
sample of segment 16, collected while segment 15 (the first dwell's 16th
spectrum) is transformed. Every later input write, and with it every later
spectrum, moves by four edges.

With POWER_SHIFT 0 every bin power enters the map with its low bits, and
the bins near the carrier saturate at 65,535. A sum of two squares is
never 6 or 7 modulo 8, so an error of +2 in a power never carries into
bit 3, and the shift of 8 in the other runs hides it.

The phase step of 20,480 edges (five segments) falls inside the first
sweep window, so the window drops segments 16 to 18 only and the second
dwell stores segments 19 to 34. In the other runs every dwell after the
first starts at a multiple of eight, because the window at L = 2 lasts
exactly eight segments, and slot s then always holds a segment number with
the same low three bits as s.

**stop**

=============== ===========================================================
parameter       value
=============== ===========================================================
F0              0xF7C00000
D               -2304 (16 * SPREAD[2])
QUIET           sweep.3 + K + 3
END             done.1 + 600
block 100       POWER_SHIFT 8, THRESHOLD 3E8, NBR_RATIO 4, DWELLS FFFF,
                SPREAD
block           DWELLS 1, at sweep.2 + 5400
writes          CTRL = 0x2 (STOP) at sweep.2 + 5000, CTRL = 0x1 (START)
                at QUIET
=============== ===========================================================

The map file ``stop_l<L>_stop.map`` holds the second dwell's sum for the
groups whose sweep finished before the STOP and the first dwell's value
for the rest. Groups whose last read R lies from C - 31 to C + 1 of the
STOP may or may not have been added and are written as ``xxxxxxxx``. The
registers are read against ``<REG>.stop`` before the DWELLS write, and
the map before the next acquisition's first sweep (``sweep.3``).

The second acquisition's peak is entry (2, 199) at L = 2, (3, 201) at
L = 4 and (3, 202) at L = 8, which the model checks on the same run
without the START. The top captures that entry's beat at ``sweep.3`` + K,
with K = 16 * n + 19, where n = rate * 256 / L + (bin mod 256 / L) is the
group's place in the sweep (K one edge later for lanes 4 to 7 at L = 8).
The START's C is therefore ``sweep.3`` + K + 3 or + K + 4: the top holds
the beat but has not written it. From QUIET on every sample is 0, so the
third acquisition's map is 0 everywhere, and its peak is rate 8 (slope 0),
bin 0 with PEAK_VALUE 0, which THRESHOLD rejects. A map update or peak
candidate of the cut beat that survived the START would give the entry's
value instead (over 2,000,000), a detection and a hand-off.

**restart**

=============== ===========================================================
parameter       value
=============== ===========================================================
S0              401
F0              0xFB3FC400
D               1536 (16 * SPREAD[12])
writes          CTRL = 0x2 (STOP) at 67894, CTRL = 0x1 (START) at 67910
                and 135398
END             137417
block 100       POWER_SHIFT 8, THRESHOLD 3E8, NBR_RATIO 4, BASE_FREQ
                400000, SPREAD
=============== ===========================================================

Without its STOP and START the run's first dwell writes its last store
word at edge 67929, which does not depend on L, and the model checks this
edge when it writes the run's files. The STOP (C = 67895) lands while that
spectrum is stored, so the branches must drop it. The START (C = 67911)
sends ``acq_start`` at C + 18 = 67929. Had the STOP left the spectrum in
store, its dwell would end at 67929 and its ``sweep_start`` would reach
the top after the START had armed it, leaving STATUS.SWEEPING set. A read
of STATUS, handshaken from edge 68029 to 71929, must give 0x1 (BUSY
only). S0 of 401 makes the store edge odd, so that a write handshake at an
even edge can meet it.

The acquisition of that START writes its first dwell's last store word at
edge 135417, which the model also checks. The START at 135398 (C =
135399) comes alone and sends ``acq_start`` at that edge. The branches
then start the old dwell's sweep one edge before they capture
``acq_start``, and the new acquisition must still show STATUS.SWEEPING
clear. The run ends with it busy (STATUS.end 0x1).

4.4 Checks by rule
------------------

The testbench checks some behavior by rule rather than against the
expected files, because the interface leaves its timing open:

* AXI responses and their timing (section 4.4 of the interface), SLVERR on
  the addresses of the registers run, and ``irq`` as IRQ_STATUS AND
  IRQ_ENABLE
* map reads, which are compared only for value, among them one after
  each decision with no write within 48 edges, of another rate in the
  peak's macro, handshaken at the first even edge from ``done.i`` - 28
  while the peak check reads the neighbors (``done.i`` - 28 to
  ``done.i`` - 20)
* requests cut by a reset or made in the first cycle after it
* the edge at which OVERRUN is set
* ``axi_bvalid`` and ``axi_rvalid`` low at every edge from the fall of
  ``aresetn`` up to the second ``aclk`` edge with ``aresetn`` high, and an
  eighth of a period after the fall; every ready output low from the
  second ``aclk`` edge with ``aresetn`` low up to the same edge (section
  5.2 of the interface)
* in the reset_axi and reset_both runs, a lone write and a lone read of
  THRESHOLD answered while the master holds ``axi_bready`` (``axi_rready``)
  low, so that the response waits, then ``aresetn`` (with ``rst_n`` in
  reset_both) falling half a ``clk`` period before an ``aclk`` edge and,
  in a second pair, half a period after one: the response must be dropped
  and not come back after the reset, and THRESHOLD must hold the written
  value (0 after the core reset)
* the loop arithmetic at each ``dmd_update`` while ``dmd_track`` is high
  (specification, section 5). At the hand-off strobe ``dmd_freq`` must be
  the decision's SEED_FREQ and every ``dmd_corr`` 0. At each later update,
  with KP of 2 or less, the phase steps P_b follow from ``dmd_corr``, and
  with them M and R. ``dmd_freq`` less its previous value and M must then
  be E <<< KF, a multiple of 2^KF with \|E\| at most 131,072. With KF of
  0 this checks only the range.

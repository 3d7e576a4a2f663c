.. ===========================================================================
.. spec.rst  Stilt-ACQ block specification
.. ===========================================================================

================================
Stilt-ACQ specification
================================

1 Design
========

Stilt-ACQ is the acquisition and carrier-tracking engine of a four-branch
troposcatter modem, built on IHP SG13G2 at 115.2 MHz. One hardened
partition, ``acq_branch``, is placed four times (``u_branch0`` to
``u_branch3``) in the top level ``stilt_acq``. Each branch derotates,
wipes and pre-integrates its samples, transforms 256-point segments, keeps
the last 16 power spectra and sweeps them along 16 Doppler-rate tracks. The
top adds the branches' partial sums into a map of 4,096 hypotheses (16
rates by 256 bins), picks the peak, checks its neighbors and hands off to
frequency- and phase-lock loops that steer all four NCOs. The ports and
registers are given in the Stilt-ACQ interface document.

The sizing parameter is ``SWEEP_LANES`` (L), in ``stilt_pkg``, with legal
values 2, 4 and 8.

2 Number formats
================

All values are two's complement unless named unsigned. ``>>>`` is an
arithmetic right shift (floor). ``sat16`` limits a value to -32768 to
32767 and ``usat16`` to 0 to 65535.

3 Branch data path
==================

3.1 Latencies
-------------

The front end runs at one sample per cycle. Measured from the top input
edge E_s of a valid sample, the table gives the edge at which each step's
register loads.

========== ========================================================
edge       step
========== ========================================================
E_s        top sample input register
E_s+1      top sample output register
E_s+2      branch input register (with NCO control and commands)
E_s+3..6   ``nco_derotator`` stages 1 to 4, derotated sample at E_s+6
E_s+7      ``pilot_wipe`` stage 1, wiped sample
E_s+8      ``pilot_wipe`` stage 2, pre-integration sum
E_s+9      ``pilot_wipe`` stage 3, FFT input and discriminator registers
E_s+10     working store input write (the macro's clock edge)
========== ========================================================

Steps 9 and 10 happen for the fourth sample of each group only.

3.2 NCO derotator
-----------------

The NCO holds a 32-bit phase, a 32-bit frequency word ``freq`` and a 16-bit
phase correction ``corr``. ``freq`` and ``corr`` are the branch's NCO input
registers, loaded by ``nco_load`` at E_s+2 of the cycle in which it
arrives. At stage 1 of each valid sample::

    angle = (phase[31:22] + corr[15:6]) mod 1024
    phase = phase + freq                          (mod 2^32)

The phase is cleared only by reset. The quarter-wave table holds 256
entries::

    T[k] = floor(2047 * sin(2 * pi * (k + 0.5) / 1024) + 0.5),  k = 0..255

With q = angle[9:8] and k = angle[7:0], the sine s and cosine c are:

=== ============ ============
q   s            c
=== ============ ============
0   T[k]         T[255-k]
1   T[255-k]     -T[k]
2   -T[k]        -T[255-k]
3   -T[255-k]    T[k]
=== ============ ============

The sample x = (xi, xq) is multiplied by exp(-j * angle), with 13-bit
results::

    yi = (xi * c + xq * s + 1024) >>> 11
    yq = (xq * c - xi * s + 1024) >>> 11

3.3 Pilot wipe-off and pre-integration
--------------------------------------

A 15-bit pilot register is set to 0x7FFF by reset and at the acquisition's
first sample, and advances once for every valid sample::

    chip  = pilot[14]
    pilot = {pilot[13:0], pilot[14] ^ pilot[13]}

The wiped sample is w = y when chip is 0 and w = -y when chip is 1. Four
consecutive wiped samples form one pre-integrated value
p = (pi, pq) = w0 + w1 + w2 + w3, 16 bits each. Groups count from the
acquisition's first sample, and from the first sample after reset before
any acquisition.

The discriminators use p of the group and the previous group's p', which
is zero after reset and at the acquisition's first sample::

    disc_phase = (pi >= 0) ? pq : -pq
    disc_freq  = sat16((pi' * pq - pq' * pi) >>> 12)

Both are registered at stage 3 with ``disc_valid`` and run whether or not
an acquisition or the loops are active.

3.4 Segment collection
----------------------

During an acquisition, segment m (m = 0, 1, ...) is formed by groups 256m
to 256m+255 of the acquisition. Its input word n (0 to 255) is written to
working store address {h, n}, where h = m mod 2. Bits 15 to 0 of a word hold
pq, bits 31 to 16 pi. The transform of segment m runs in half h while
segment m+1 is collected in the other half.

3.5 Segment FFT
---------------

The transform is a 256-point radix-4 decimation-in-frequency FFT, in place,
in four passes. Pass p (0 to 3) has span Np = 256 / 4^p and quarter
qp = Np / 4. Butterfly u (0 to 63) of pass p has group g = u div qp and
offset n = u mod qp, and reads and writes the words::

    i_t = g * Np + n + t * qp,   t = 0..3

From inputs a_t it forms::

    b0 = (a0 + a1 + a2 + a3) >>> 2
    b1 = (a0 - j*a1 - a2 + j*a3) >>> 2
    b2 = (a0 - a1 + a2 - a3) >>> 2
    b3 = (a0 + j*a1 - a2 - j*a3) >>> 2

component by component. In passes 0 to 2 the outputs are rotated by
W^e with e = t * n * 4^p, using the twiddle table::

    Wr[e] = floor(16384 * cos(2 * pi * e / 256) + 0.5)
    Wi[e] = -floor(16384 * sin(2 * pi * e / 256) + 0.5)

    out_r = sat16((br * Wr - bi * Wi + 8192) >>> 14)
    out_i = sat16((br * Wi + bi * Wr + 8192) >>> 14)

and written back to i_t. Pass 3 writes nothing back: its butterfly u gives
bins k, k+64, k+128 and k+192 as b0 to b3, where k is u with its three
base-4 digits reversed.

3.6 Transform schedule
----------------------

The working store makes one access per cycle, and an input write has
priority. The transform of a segment advances in steps: its steps are the
clock edges after the segment's last input write at which the working store
takes no input write. The FFT pipeline and the power stage advance on steps
only. Counting steps from 0:

=============== =====================================================
steps           access
=============== =====================================================
520p + 8f + t   pass p (0 to 2), read of word t of butterfly f
520p + 8f + 4+t pass p (0 to 2), write of word t of butterfly f-1
1560 + 4u + t   pass 3, read of word t of butterfly u
1565 + 4u       pass 3, butterfly u complete in the FFT's output register
1572 + 4u       power store write of butterfly u of pass 3
=============== =====================================================

Here f runs from 0 to 64, reads exist for f below 64 and writes for f of 1
and more. The transform lasts 1,825 steps (0 to 1,824). A spectrum's first
store word is written at step 1,572 and its last at step 1,824. A read's
data is captured at the next clock edge, whether or not that edge is a
step. The power stage computes one of the four powers of a butterfly per
step, so it needs the six steps from 1,566 + 4u to the write.

3.7 Power stage
---------------

For each pass-3 butterfly the power of each output is::

    P_t = usat16((b_t.re^2 + b_t.im^2) >> POWER_SHIFT)

and the store word {P3, P2, P1, P0} (P0 in bits 15 to 0) is written to
power bank k[5] at address {slot, k[4:0]}.

3.8 Dwells, freeze and sweep
----------------------------

Each stored spectrum takes the next slot, from 0 to 15, and records its
segment number m. A dwell ends when slot 15 is written. The sweep's read
window starts at the edge after that write and lasts exactly 65,536 / L
edges with no stall; ``sweep_start`` is registered at its first edge. The
power store is frozen during the window. A spectrum whose first store
word falls at an edge inside the window is dropped whole, and the next dwell
starts at slot 0 with the first spectrum stored after the window. m counts
every segment of the acquisition, dropped ones included.

The sweep reads, in order, rate r = 0 to 15, group g = 0 to 256/L - 1, slot
s = 0 to 15. Lane j of group g serves bin g + j * 256 / L. The track offset
of rate r in slot s is::

    off(r, s) = ((SLOPE[r] * m_s + 128) >>> 8) mod 256

with m_s the segment number of slot s. The word read is
k = (g + off) mod 64 (and k + 32 mod 64 in the other bank at L = 8), and
lane j takes the bin (g + j * 256 / L + off) mod 256 from it. Each lane
sums its 16 powers into 20 bits. For a group whose last read is at edge R
the read register loads at R+1, the accumulators at R+2 and the beat at
R+3. At L = 8 the second beat follows at R+4.

``acq_stop`` ends the acquisition in the branch at once: a sweep in
progress stops without further beats, and no spectrum is stored until the
next ``acq_start``.

4 Top data path
===============

4.1 Partial sums and map
------------------------

The top captures the four branches' beats at R+4, adds them lane by lane
into 22 bits at R+5 and updates the map. The map entry (r, b) is in macro
b[7:6] at address {r, b[5:1]}, in bits 31 to 0 for even b and 63 to 32 for
odd b. A ``sweep_start`` or ``psum_valid`` that is not the same on all four
branches sets IRQ_STATUS.LOCKSTEP and ends the acquisition as STOP does.

5 Tracking loops
================

At each update the top takes disc_phase dp_b and disc_freq df_b of the four
branches, with KF, KP and KI from LOOP_GAIN::

    E          = df_0 + df_1 + df_2 + df_3
    P_b        = dp_b <<< KI
    S          = P_0 + P_1 + P_2 + P_3 + R            (exact)
    M          = floor(S / 4)
    R          = S - 4 * M                            (0 to 3)
    fll        = fll + (E <<< KF) + M                 (mod 2^32)
    pll_b      = pll_b + P_b - M                      (mod 2^32)
    nco_freq_b = fll + pll_b                          (mod 2^32)
    nco_corr_b = (dp_b <<< KP) mod 2^16

The mean phase step M moves from the phase integrators into fll, so that
after every update the four pll_b, read as signed values, sum to R. fll is
therefore the mean of the four NCO words, each taken as a signed offset
from fll, rounded down: 0 to 3/4 LSB below the mean. Without this term the
loops would steer only the sums fll + pll_b, and a steady bias of the
discriminators would move fll and every pll_b in opposite directions
without bound. The NCO words are exactly those of loops in which fll
integrates E alone and each pll_b its own phase step.

The bound holds while no pll_b leaves the signed 32-bit range, which takes
the four NCO words more than half the frequency range apart, as with a
branch that has run a full lap away from the others. The pll_b then sum to
R plus a multiple of 2^32, and fll is off the mean by a multiple of 2^30
until the next hand-off. The NCO words are not affected.

``dmd_freq`` is the fll from which the NCO words of the same update were
formed, and ``dmd_corr_b`` is nco_corr_b. At the hand-off fll is set to
SEED_FREQ, every pll_b and R to 0, and the seed is sent to the branches
with correction 0, so ``dmd_freq`` at the hand-off strobe is SEED_FREQ.
Outside tracking the NCOs hold the last word sent to them, with correction
0: the BASE_FREQ register at a STOP, the copied BASE_FREQ at C+18 of a
START, the seed at a hand-off, and 0 after reset.

6 Clocks and resets
===================

The SoC delivers ``clk`` and ``aclk`` from one source. Their rising edges
must coincide at the ports within 0.15 ns over all corners. The constraints
add this skew to the setup and hold uncertainty of every path between the
two clocks.

Both resets are synchronized in assertion and release (``reset_sync``),
so the registers' reset pins change only at clock edges and are timed as
recovery and removal. The one exception is the reset of ``axi_bvalid`` and
``axi_rvalid``, which AXI requires low during reset. It is cleared as
``aresetn`` falls and released through two stages with the rest of the AXI
side, and it reaches no other register. The core reset runs through eight stages, so it
asserts after the AXI side has lowered its ready outputs (Stilt-ACQ
interface, section 5). Single-bit levels between the domains cross through
``sync_bit``. Requests from ``aclk`` to ``clk`` cross as toggles with held
payloads, and responses come back the same way, so each path between the
clocks has one core period.

7 Memories
==========

Every macro is a kit single-port SRAM behind a wrapper, with one access per
cycle and its read data registered next to the macro. The table lists all
16.

================ ================================= ===== ==============================
memory           macro                             count organization
================ ================================= ===== ==============================
working store    RM_IHPSG13_1P_512x32_c2_bm_bist   4     two halves of 256 words {pi, pq}
power store      RM_IHPSG13_1P_512x64_c2_bm_bist   8     bank k[5], address {slot, k[4:0]}
hypothesis map   RM_IHPSG13_1P_512x64_c2_bm_bist   4     macro b[7:6], address {r, b[5:1]}
================ ================================= ===== ==============================

The working store and the power store write whole words, so their bit masks
are tied high. The map writes 32-bit halves. A_DLY is tied to 1 and the
BIST inputs are tied inactive.

7.1 SRAM timing budget
----------------------

The macro's clock-to-DOUT at the slow corner is 6.42 to 6.66 ns (the
Liberty tables over load and slew). The read path to the capture register
therefore leaves::

    8.680 - 1.05 * 6.50 - 0.30 (uncertainty) - 0.12 (setup) = 1.43 ns

for the wire, so the capture register sits within 100 um of the pin edge.
Address and data setup is negative, but hold is 0.85 ns on the address and
1.05 ns on data and mask at the slow corner. The SRAM clock pins are
therefore clocked about 0.5 ns early, which also lengthens the read path,
and delay cells cover the rest of the hold.

8 Floorplan
===========

The die is a 2:1 rectangle with a keep-out square at its north-east
corner, of side a quarter of the die height, for the SoC's fuse bank. The
keep-out holds no cells and no routing on Metal1 to Metal5. The four
branches sit in two rows, with a spine between the rows and an east region
up to the keep-out.

============== ============== ===========================================
instance       orientation    place
============== ============== ===========================================
``u_branch0``  MX             north row, west
``u_branch1``  R180           north row, east
``u_branch2``  R0             south row, west
``u_branch3``  MY             south row, east
============== ============== ===========================================

The orientations bring every branch's pin cluster to the centre of the
spine, where the partial-sum adders and the loop filter sit, so the
320-bit bus converges over a few hundred microns. Channels between the
branches of a row are at most 40 um. The east region holds the AXI logic
at its south end beside the AXI pins, the four map macros above it as two
face-to-face pairs with a channel of at least 120 um, and the peak check at
its north end below the keep-out. Samples enter on the west edge, at a
1.26 um pitch that keeps the 99 pins within the spine between the branch
halos. The demodulator outputs leave on the east edge through the street
between the map pairs. AXI and ``irq`` are on the south edge of the east
region, and the test ports on the south edge under the row channel between
``u_branch2`` and ``u_branch3``, so that the scan nets run north through
the channel to the branch pins at the spine.

The branch abstract obstructs Metal1 to Metal5 over the whole branch and
TopMetal1 only at its supply straps, which are its VDD and VSS pins 37.8 um
apart. About ten TopMetal1 tracks (3.28 um pitch) between straps are open
to the top's north-south nets, each of which gets a diode at the branch
edge, because no signal layer lies above TopMetal1.

Nets that cross the spine and the corridor are counted after global
placement, sweeping an upright cut along the spine east of the western
branches and a level cut along the map column, and held by the floorplan
check to budgets of 325 nets across the spine and 400 across the corridor.
These budgets follow from the derated Metal3 and Metal5 tracks of a 144 um
spine (about 464) and the upright tracks of the corridor and the map
column at the outline goal (about 576). The goal outline itself has a
147.42 um spine, 137.42 um between the branch halos (about 443 tracks),
and a 114.52 um corridor.

The layout of record keeps a 240 um spine and a 300 um corridor, on a
4,218.72 x 2,109.24 um die, because three floorplans at the goal outline
did not reach a global route without overflow (run record: top floorplans
at the outline goal). ``make ... LEVEL=stilt_acq TOP_OUTLINE=goal`` builds
the top at the goal outline.

Inside a branch (R0 view, pins at the east end of the north edge) the two
power macros sit face to face at the west end, bank 0 at the south edge in
MX and bank 1 above it in R0, with a channel of at least 120 um between
their pin edges that holds only read registers, hold delays and ties. The
sweep lanes sit at the channel's east mouth. The working store sits at the
south edge at the east end with its pins up, the FFT above it and the
front end next to the pins.

A branch routes signals on Metal1 to Metal5 and builds its grid on Metal5
and TopMetal1, with its supply pins on TopMetal1 and Metal5 straps across
every SRAM. The top routes signals up to TopMetal1 and adds TopMetal2 for
power. The static IR-drop limit of 2.5% per rail is split as 1.5% in a
branch and 1.0% at the top, because the drops of the two levels add.

8.1 Stacked outline
-------------------

The stacked outline is a derivative floorplan of both levels for the
outline goal. The four branches are long strips stacked from the south,
samples entering each strip on its west edge and every other branch pin
leaving on its east edge. A narrow west column of the top holds the sample
pipe, and one column east of the strips holds the rest of the top. No top
net crosses a strip, so the strip's abstract obstructs every layer that
the branch occupies, TopMetal1 included. Nets between the west column and
the east column run along the row channels between the strips.

The outline option selects the branch's outline, pin edges, macro
placement and abstract layers together with the top's, and each outline
builds in its own folder with its own branch sign-off.

The table gives the top's floorplan from the south-west corner.

==================== ======================================================
item                 place
==================== ======================================================
west column          35.04 um at the west edge, full height: the sample
                     pipe, with a buffer at every sample pin
``u_branch0``        R0, at the south edge of the core
``u_branch1``        R0, north of ``u_branch0`` across an 18.90 um channel
``u_branch2``        MX, north of ``u_branch1`` across an 18.90 um channel
``u_branch3``        MX, north of ``u_branch2`` across an 18.90 um channel
band                 270.16 um between the strips' east edges and the map
                     macros' halos, full height: adder tree and track loop
                     level with channel B, the register file and AXI logic
                     at the south end
map column           four map macros at the east edge in two face-to-face
                     pairs, each channel 160.20 um between pin edges: pair
                     A (bank 0 in MX, channel A, bank 1 in R0) above a
                     120 um AXI strip, and pair B (bank 2 in MX, channel
                     B, bank 3 in R0) with channel B level with the middle
                     of the stack
keep-out             501.79 um square at the north-east corner
==================== ======================================================

The orientations bring the four east pin rows of the strips (at the north
end of the east edge in R0) towards the middle of the band, where the
partial-sum adders and the loop filter sit. Each map channel holds its
pair's read-modify-write stages, read registers, candidate and pair
stages, and its density cap follows from those cells (70% for both). No
cells stand between the pairs or north of bank 3 over the map column,
since their nets would cross a bank, where only TopMetal1 runs upright.
The row channels are held at 10%, and cells in them that share nets are
kept in one channel, because no layer crosses a strip. The demodulator
output registers are held at their pins through global placement.

The sample pins of each strip enter the west edge level with the strip's
west pin row, and ``smp_valid`` level with the middle row channel. The
demodulator outputs leave the east edge from channel B's east end, with
their centres between the halos of banks 2 and 3. The test, clock, reset,
AXI and ``irq`` pins lie on the south edge of the east column, so that
both clock trees start under it. The west column has a ``clk`` tree of its
own, fed from the clock pin up the band and along the middle row channel,
and the main tree starts behind a delay at the pin that matches the
column's longer path, so that the sample registers there are port
registers like the others, within the same port skew.

Inside a strip (R0 view) the data flow runs west to east: front end, FFT
with its working store, power stage, then the power stores with the sweep
lanes above them next to the east pins. The two power macros lie end to
end along the south edge at the strip's east end (1,321.28 to 2,890.24 um),
both in MX with their pins facing the 274.94 um of rows above them. The
working store sits at the south edge west of them, pins up, 84 um from
PS0, so that the rails between them reach a TopMetal1 strap. Face to face
across the 92.16 um that 126 rows allow, the power stores' read and write
nets overflowed their channel at global route (run record: stacked
outline).

The strip's pins are on Metal3 at a 1.26 um pitch. The east row holds 168
pins at L = 2, from 7.56 um below the north corner (246.96 to 476.28 um in
R0), in the groups partial sums, discriminator, NCO, clock and reset,
configuration and test. The west row holds the 25 sample pins, centred
on the edge.

The band's budget is the number of nets that the global router can carry
across a level cut of the band, derived below. The other budgets of the
stacked outline are planning figures from the flow's tracks (0.48 um
upright and 0.42 um level on Metal1 to Metal5, 3.28 um on TopMetal1) at
47% of the raw tracks, the share of the two-row spine's budget. The
crossings are counted after global placement.

================================ ============================== ==========
cut                              tracks                         budget
================================ ============================== ==========
band, level cut at any height    Metal2, Metal4 and TopMetal1   961 nets
                                 in 270.16 um, at the global
                                 route's reserves, less power
map channel's west mouth         Metal3 and Metal5 in 160 um    355 nets
strip, cut over its power stores Metal3 and Metal5 in 275 um    615 nets
                                 of rows above the macros
west column's east edge          Metal3 and Metal5 in three     126 nets
                                 18.9 um row channels
================================ ============================== ==========

A net crosses a level cut of the band on an upright layer, and the top's
signals may use all three: Metal2, Metal4 and TopMetal1. The band is
270.16 um wide, from the strips' east edges, which their abstract
obstructs on every layer, to the map macros' halos. For the stacked top
the global route holds back 30% of Metal2 and nothing of Metal4 and
TopMetal1, and it applies that reserve to the tracks that obstructions
leave. In the band the core grid runs seven TopMetal1 straps, 2.20 um
wide and 37.80 um apart, and joins each to every rail by a via stack
whose 1.84 um pads on Metal2 and Metal4 close the tracks beside them. A
track counts as taken where a wire of minimum width on it would break
the minimum spacing to a power shape. No other blockage lies in the band.

The table gives the derivation.

=========== ========= ========== ======== ======= ============ ========
layer       direction pitch (um) tracks   reserve taken by     usable
                                 in band          power
=========== ========= ========== ======== ======= ============ ========
Metal2      upright   0.48       562      30%     35 (5 each)  368
Metal4      upright   0.48       562      0%      35 (5 each)  527
TopMetal1   upright   3.28       82       0%      16 (2 or 3)  66
total                            1,206            86           961
=========== ========= ========== ======== ======= ============ ========

The global router's own capacity agrees. With the same layers and
reserves and no nets routed, its gcell grid (7.2 um) offers at least 959
tracks across every gcell row of the band's 38 columns (Metal2 354,
Metal4 533, TopMetal1 72). It takes four Metal2 and Metal4 tracks and one
TopMetal1 track for a strap, fewer than the spacing rule does, but rounds
the Metal2 reserve down in each gcell. The budget must be derived again
when the reserves or the grid change.

9 Test
======

Scan is full, with the kit's scan flops, in eight chains per branch and
eight of the top's own, 40 at the top's ports. Chains are stitched by
location after placement. No chain mixes ``clk`` and ``aclk``, and none
ends on a synchronizer's first stage. ``test_mode`` opens every clock gate
through its test enable and passes both resets from their ports. In
``shift`` both clocks run at 40 ns.

10 Sizes and margins
====================

10.1 Cell counts and sweep lanes
--------------------------------

The table gives the logic cells (buffers and ties left out) of the first
synthesis of each level at each legal ``SWEEP_LANES``, from ``make synth``
with the package's lane count changed (run record: first synthesis).

============ ============ ============ ============ ================
L            branch       top          placed total sweep window
============ ============ ============ ============ ================
2            20,615       21,277       103,737      32,768 cycles
4            21,351       21,509       106,913      16,384 cycles
8            22,796       22,118       113,302      8,192 cycles
============ ============ ============ ============ ================

The first plan estimated 16,000 cells per branch, 14,000 at the top and
about 78,000 in all. L = 2 comes nearest and is the value set in
``stilt_pkg``. The first synthesis came out about a third over that
estimate, 29% in a branch and 52% at the top, and the planned size was
corrected to at most 32,000 cells per branch and 28,000 at the top, the
figures that the sign-off size check holds. The lane count moves the total by only 9%, because most of a
branch is the FFT, the front end's multipliers and the power stage, and
most of the top is the loop filter, the map pipeline and the exact
neighbor check. The sweep window of 32,768 cycles still meets the
throughput goal of 65,536 cycles times lanes per sweep.

10.2 Outline at RTL freeze
--------------------------

The outline is fixed at RTL freeze from the synthesized and placed areas
(run record: placement). A branch holds 298,471 um2 of synthesized cells,
36,252 um2 of scan flop growth and 379,925 um2 of SRAM, 714,648 um2 in
all, which at 52% needs a core of 1,374,323 um2. The branch's width follows
from the top as twice its height less 321.64 um, so the branch die is
1,530.72 x 926.10 um (1,417,600 um2) with a core of 1,376,964 um2.

The top die is 2:1. Its width is set by two branches (3,061.44 um), the row
channel (39.84 um), a routing corridor of 300 um west of the map macros and
the map column with its halo, which gives 4,218.72 x 2,109.24 um
(8,898,293 um2). Its height holds two branches and a spine of 241.92 um.
The keep-out is 527.31 um square. The area left to the top (the core less
the four branches and the keep-out) is 2,855,373 um2, of which the top's
own cells and the four map macros (1,040,044 um2) fill 36.4%, below the
50% target, because the width rather than the area sets the die.

The table summarizes the outline.

============ ======================= ============== ============
level        die (um)                die (um2)      utilization
============ ======================= ============== ============
acq_branch   1,530.72 x 926.10       1,417,600      51.9%
stilt_acq    4,218.72 x 2,109.24     8,898,293      36.4%
============ ======================= ============== ============

10.3 Outline goal and crossings
-------------------------------

The locked limits hold the top's die to at most 8,125,000 um2, which is
the outline that 50% of the area left to the top gives, plus one row. A
147.42 um spine and a 114.52 um corridor give it (4,029.60 x 2,014.74 um,
8,118,596 um2, 49.4%). Three floorplans at that outline did not reach a
global route without overflow (run record: top floorplans at the outline
goal), and neither did three rearranged map columns after them (run
record: rearranged map column at the outline goal), so the routed two-row
top keeps the outline above and misses the goal. The stacked outline
(section 8.1) reaches the goal, and both of its levels are signed off in
release 2.0 (run record: release 2.0).

At the goal the map column is rearranged from the data flow: pair A over
the 120 um AXI strip, a 65.70 um gap, then bank 2, channel B level with
the spine (y 938.44 to 1,078.64 um between the halos) and bank 3, with
the demodulator pins at channel B's east end. Each channel's density cap
follows from its pair's cells (70% each), no cells stand north of bank 3,
the corridor below channel B is held at 40% and the row channel beside
the branches at 10%. The crossings are counted at the spine's mouth
(x 3,110.9 um), into each map channel (budget 355, the corridor's share
of the channel's 515 derated tracks) and across the corridor and each map
macro at its mid-height.

The table gives the nets counted across the worst cut of the spine and of
the corridor after placement, against the budgets of section 8.

================================= ========= ============ ===========
floorplan                         spine     corridor     global route
================================= ========= ============ ===========
goal outline, street closed       690       801          stopped
goal outline, street at 40%       771       936          stopped
goal outline, density 0.85        530       998          5,620 best,
                                                           stopped
routed outline (240 um spine)     510       780          no overflow
goal, rearranged map column       451       594          10,536 best,
(mouth, worst macro mid-height)                          stopped
budget                            325       400
================================= ========= ============ ===========


10.4 Stacked outline sizes
--------------------------

The strip keeps the branch's 52% over a core of 126 rows. Its core
margins are about halved from the two-row branch's (4.80 um across and
3.78 um up), since its perimeter is 40% longer and the full margins would
leave the core 0.6% short within the branch's area goal. The core's
length follows from the area (714,648 um2 at 52% needs 1,374,323 um2) in
whole sites.

The top's height is the largest of three: the stack of four strips with
three row channels of at least five rows (2,007.18 um), the width of the
west column, a strip, a band of at least 260 um and the map column at
2:1 (2,002.02 um), and 50% of the area left to the top (2,007.18 um). The
stack sets it, and the spare rows widen the channels.

The table gives the outline of both levels, from the floorplan reports of
``make floorplan OUTLINE=stacked``.

============ ======================= ============== ============
level        die (um)                die (um2)      utilization
============ ======================= ============== ============
acq_branch   2,895.36 x 483.84       1,400,891      52.0%
stilt_acq    4,014.24 x 2,007.18     8,057,302      49.2%
============ ======================= ============== ============

The top's area left (core less the strips and the keep-out) is
2,112,779 um2, of which the top's own cells, scan growth and map macros
(1,039,674 um2) fill 49.2%.

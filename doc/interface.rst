.. ===========================================================================
.. interface.rst  Ports, registers and timing seen at the pins
.. ===========================================================================

================================
Stilt-ACQ interface
================================

Stilt-ACQ is seen by the SoC through four port groups: the samples of the
four diversity branches, the demodulator outputs, an AXI4-Lite control port
and the test ports. This document gives every port and register, the cycle
timing of each, and the outcome wherever two requests can meet on one
address or resource. Arithmetic and the processing schedule are defined in
the specification (Stilt-ACQ specification, sections 3 to 6).

Edges are counted on ``clk``. ``aclk`` is ``clk`` divided by two from the
same source, so every ``aclk`` rising edge coincides with a ``clk`` rising
edge. "At edge E" means that a register loads at that rising edge and the
new value is seen at the ports during the following cycle.

1 Top-level ports
=================

1.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

============ ===== ========================================================
port         dir   function
============ ===== ========================================================
clk          in    core clock, 115.2 MHz (8.680 ns)
aclk         in    AXI4-Lite clock, 57.6 MHz (17.360 ns), ``clk`` / 2
rst_n        in    core reset, active low
aresetn      in    AXI reset, active low
============ ===== ========================================================

Both clocks must run while either reset is asserted.

1.2 Samples (west edge)
-----------------------

One complex sample per branch enters on each cycle with ``smp_valid`` high.
Samples are two's complement.

============== ===== =====================================================
port           dir   function
============== ===== =====================================================
smp_valid      in    samples valid, at most one cycle in four
smp_i0..3      in    [11:0] in-phase sample of branch 0 to 3
smp_q0..3      in    [11:0] quadrature sample of branch 0 to 3
============== ===== =====================================================

A valid sample that follows the previous sample with ``smp_valid`` high,
dropped or not, by fewer than four cycles is an overrun. It is dropped at
the input register, and IRQ_STATUS.OVERRUN is set at E+1, where E is the
dropped sample's top input edge. Samples presented while the core is in
reset are ignored.

1.3 Demodulator outputs (east edge)
-----------------------------------

The demodulator outputs leave from ``clk`` registers.

============== ===== =====================================================
port           dir   function
============== ===== =====================================================
dmd_track      out   high while the tracking loops run
dmd_update     out   one-cycle strobe with each new loop output and at
                     the hand-off
dmd_handoff    out   one-cycle strobe at the hand-off
dmd_rate       out   [3:0] rate of the accepted peak
dmd_bin        out   [7:0] bin of the accepted peak
dmd_freq       out   [31:0] common NCO frequency word (FLL state),
                     the four NCO words' mean rounded down
dmd_corr0..3   out   [15:0] phase correction of branch 0 to 3
============== ===== =====================================================

``dmd_rate`` and ``dmd_bin`` change only at a hand-off. ``dmd_freq`` and
``dmd_corr*`` change only with ``dmd_update``, and give the loop state of
the update that the strobe marks: SEED_FREQ and 0 at the hand-off. Taking
each NCO word as a signed offset from ``dmd_freq``, the four offsets sum to
0 to 3 while the loops are locked (specification, section 5).

1.4 AXI4-Lite control (south edge)
----------------------------------

The control port is a 32-bit AXI4-Lite slave with a 15-bit byte address.
``axi_awprot`` and ``axi_arprot`` are not provided.

============== ===== =====================================================
port           dir   function
============== ===== =====================================================
axi_awaddr     in    [14:0] write address
axi_awvalid    in    write address valid
axi_awready    out   write address ready
axi_wdata      in    [31:0] write data
axi_wstrb      in    [3:0] byte strobes
axi_wvalid     in    write data valid
axi_wready     out   write data ready
axi_bresp      out   [1:0] write response (OKAY 0, SLVERR 2)
axi_bvalid     out   write response valid
axi_bready     in    write response ready
axi_araddr     in    [14:0] read address
axi_arvalid    in    read address valid
axi_arready    out   read address ready
axi_rdata      out   [31:0] read data
axi_rresp      out   [1:0] read response (OKAY 0, SLVERR 2)
axi_rvalid     out   read data valid
axi_rready     in    read data ready
irq            out   interrupt, active high, level
============== ===== =====================================================

Every ``axi_*`` output and ``irq`` leaves from an ``aclk`` register.

1.5 Test (south edge)
---------------------

The test ports carry 40 scan chains: bits 7 to 0 are the top's own chains,
bits 15 to 8 those of ``u_branch0``, and so on up to bits 39 to 32 for
``u_branch3``.

============== ===== =====================================================
port           dir   function
============== ===== =====================================================
scan_en        in    scan shift enable
test_mode      in    test mode: clock gates open, reset synchronizers
                     bypassed
scan_in        in    [39:0] scan chain inputs
scan_out       out   [39:0] scan chain outputs
============== ===== =====================================================

``scan_en`` and ``test_mode`` must be low in functional operation.

2 Partition ports (``acq_branch``)
==================================

``acq_branch`` has all of its pins on one long edge. Every input is captured
by a register at the branch edge and every output leaves from a register,
except ``clk``, ``rst_n`` and the scan ports. ``L`` is ``SWEEP_LANES`` and
``PW`` is 20 * L for L of 2 or 4 and 80 for L of 8.

============== ===== ====== ==============================================
port           dir   width  function
============== ===== ====== ==============================================
clk            in    1      core clock
rst_n          in    1      synchronized core reset from the top
smp_valid      in    1      sample valid
smp_i, smp_q   in    12     sample
cfg_valid      in    1      configuration write strobe
cfg_addr       in    5      0 to 15: SLOPE[r], 16: POWER_SHIFT
cfg_data       in    16     configuration value
acq_start      in    1      start an acquisition (strobe)
acq_stop       in    1      end the acquisition (strobe)
nco_load       in    1      load the NCO control word (strobe)
nco_freq       in    32     NCO frequency word
nco_corr       in    16     NCO phase correction
disc_valid     out   1      discriminator outputs valid (strobe)
disc_phase     out   16     phase discriminator
disc_freq      out   16     frequency discriminator
sweep_start    out   1      strobe on the first store read of a sweep
psum_valid     out   1      partial-sum beat valid
psum_data      out   PW     lane sums, lane j in bits 20j+19 to 20j
scan_en        in    1      scan shift enable
test_mode      in    1      test mode
scan_in        in    8      scan chain inputs
scan_out       out   8      scan chain outputs
============== ===== ====== ==============================================

At L = 8 a group gives two beats on consecutive cycles, lanes 0 to 3 first.

3 Registers
===========

Registers are 32 bits wide, little endian, at byte addresses below 0x0100.
Byte lanes whose ``axi_wstrb`` bit is low are not written. Reserved bits
read 0. The register map follows.

======= ============ ==== =========== =====================================
offset  name         type reset       fields
======= ============ ==== =========== =====================================
0x000   ID           RO   0x53414351  identification
0x004   CTRL         WO   0           bit 0 START, bit 1 STOP
0x008   STATUS       RO   0           bit 0 BUSY, bit 1 SWEEPING,
                                      bit 2 TRACKING, bit 3 DETECT,
                                      [26:16] DWELLS_DONE
0x00C   IRQ_STATUS   W1C  0           bit 0 DONE, bit 1 OVERRUN,
                                      bit 2 LOCKSTEP
0x010   IRQ_ENABLE   RW   0           bits 2:0, as IRQ_STATUS
0x014   DWELLS       RW   1           [10:0] dwells per acquisition
0x018   POWER_SHIFT  RW   0           [3:0] power right shift
0x01C   BASE_FREQ    RW   0           [31:0] NCO base frequency word
0x020   THRESHOLD    RW   0           [31:0] least accepted peak value
0x024   NBR_RATIO    RW   0           [7:0] neighbor ratio, 2 fraction
                                      bits
0x028   LOOP_GAIN    RW   0           [3:0] KF, [7:4] KP, [11:8] KI
0x02C   PEAK         RO   0           [7:0] bin, [11:8] rate, bit 31
                                      VALID
0x030   PEAK_VALUE   RO   0           [31:0] map value at the peak
0x034   SEED_FREQ    RO   0           [31:0] hand-off frequency word
0x038   SEGMENTS     RO   0           [15:0] segments elapsed at the
                                      hand-off (m_h)
0x03C   SWEEP_CYCLES RO   0           [31:0] read window of the last
                                      completed sweep, in edges
0x040   SLOPE0..15   RW   0           [15:0] signed slope of rate r, in
+ 4r                                  1/256 bin per segment
0x4000  MAP          RO   unknown     entry (rate, bin) at
+ 4n                                  n = 256 * rate + bin
======= ============ ==== =========== =====================================

Address bits 1:0 are ignored. A write to DWELLS stores 1 for a value of 0
and 1024 for values above 1024. The byte strobes are applied first, and the
clamp acts on bits 10:0, so bits 31:11 are ignored (a write of 0x00010005
stores 5). CTRL reads 0. A read or write of an address that is neither a
register nor the map, and any write to the map, is answered with SLVERR and
changes nothing. A write to a read-only register is answered with OKAY and
changes nothing.

Configuration (DWELLS, POWER_SHIFT, BASE_FREQ, THRESHOLD, NBR_RATIO, SLOPE)
may be written at any time. DWELLS, POWER_SHIFT, BASE_FREQ and SLOPE are
copied into the acquisition at START and do not affect an acquisition that
is running. THRESHOLD and NBR_RATIO are read at the decision, and LOOP_GAIN
at every loop update. A LOOP_GAIN write performed at a filter edge counts
from the next update.

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. After
IRQ_STATUS AND IRQ_ENABLE changes at edge X, ``irq`` rises at the first
``aclk`` edge at or after X+2, or falls at the first at or after X+3.
When the core enters reset at edge R, ``irq`` falls at the first ``aclk``
edge after R.

4 Operation
===========

4.1 Acquisition
---------------

Writing 1 to CTRL.START starts an acquisition, also while one runs or while
the loops track, which both end at once. CTRL.STOP ends either without a
result and wins over START in the same write. The core performs a register
write at the ``clk`` edge C that follows the ``aclk`` edge of the write's
handshake. For START:

======== ==============================================================
edge     event
======== ==============================================================
C        STATUS.BUSY set, loops stopped, STATUS.TRACKING and DETECT
         cleared, configuration copied
C+1..17  SLOPE0 to 15 and POWER_SHIFT sent to every branch
C+18     ``acq_start`` and ``nco_load`` (BASE_FREQ, correction 0) leave
         the top
A = C+19 branches capture both; the acquisition's first sample is the
         first valid sample that a branch input register captures at or
         after A
======== ==============================================================

STOP at edge C stops the loops, clears BUSY and TRACKING, and sends
``acq_stop`` and ``nco_load`` (the BASE_FREQ register, correction 0) at
C+1.

After START or STOP at edge C, ``dmd_track`` falls at C+2, and a loop update
whose filter edge is at or after C is dropped. Map updates and peak
candidates of the ended acquisition that the top has not written by edge C
are dropped, so none of them reaches the map or the next acquisition's peak.
STATUS.DWELLS_DONE is cleared at START and counts each dwell at B+1, the
edge after the top captures its last beat. SWEEP_CYCLES keeps its value
across START.

Each branch collects 256-point segments, stores 16 spectra per dwell and
sweeps them (specification, section 3.8). The top adds the four branches'
partial sums into the map: the first dwell writes each entry, later dwells
add to it, saturating at 0xFFFFFFFF. When the top captures the last beat of
dwell DWELLS at edge B it sends ``acq_stop`` at B+1, and the decision is
made at edge B+40: PEAK, PEAK_VALUE and STATUS.DETECT are written, BUSY is
cleared and IRQ_STATUS.DONE is set. PEAK.VALID is set at every decision,
and SEED_FREQ and SEGMENTS are written only on a detection. On a detection
the loops start at B+40 and ``dmd_handoff``, ``dmd_update`` and
``dmd_track`` rise at B+42. A loop update whose filter edge is B+40 is
dropped.

STATUS.SWEEPING is set at W+2, where W is the sweep's first store read, and
is cleared at B+1 or by START or STOP. STATUS.TRACKING is set at B+40 on a
detection. SWEEP_CYCLES is written at B+1 of every dwell.

A START or STOP at B+40 acts after the decision, which writes PEAK,
PEAK_VALUE and DONE, and SEED_FREQ and SEGMENTS on a detection. After STOP,
BUSY is clear, DETECT holds the result and no hand-off leaves. After START,
BUSY stays set, DETECT is clear, and ``dmd_handoff`` and ``dmd_update``
still pulse at B+42 with the peak's ``dmd_rate``, ``dmd_bin`` and seed
while ``dmd_track`` stays low. A START or STOP at B+41 leaves the hand-off
of B+42 in place (the ``dmd_*`` strobes and the seed's ``nco_load``), and
``dmd_track`` falls at C+2.

4.2 Peak and neighbor check
---------------------------

The peak is the entry with the largest value in the final map. Among equal
values the entry with the smallest slope magnitude wins, then the lowest
rate, then the lowest bin. The result does not depend on ``SWEEP_LANES``.

The neighbors of entry (r, b) are the entries at rates r-1 to r+1 and bins
(b-1) mod 256 to (b+1) mod 256, itself excluded and rates outside 0 to 15
left out. So rates 0 and 15 have five neighbors, and other rates eight.
The peak value V with N neighbors whose sum is S is accepted when::

    V >= THRESHOLD   and   4 * N * V >= NBR_RATIO * S

with exact arithmetic. Neighbors equal to the peak therefore do not fail
the check on their own.

4.3 Hand-off and tracking
-------------------------

On acceptance the loops start with the frequency seed::

    SEED_FREQ = BASE_FREQ + (bin_s << 22) + ((SLOPE[rate] * m_h) << 14)

modulo 2^32, where bin_s is the bin as a signed value (-128 to 127) and m_h
is the number of whole segments (1,024 valid samples each) captured by the
branch inputs from edge A up to and including edge B+40. SEGMENTS holds m_h.
The loop arithmetic is in the specification, section 5.

With the loops running, each discriminator output (one per branch every
four valid samples) gives one loop update. The round trip from the
discriminator register in a branch to the load of the branch's NCO is five
cycles:

===== =======================================================
cycle step
===== =======================================================
0     discriminator register in the branch
1     top capture register
2     four-branch combine
3     loop filter
4     NCO control output register at the top
5     branch input register, loaded into the NCO; ``dmd_*`` update
===== =======================================================

The branch loads a control word on arrival, whatever ``smp_valid`` is.
Measured from the top input edge E of the fourth sample of a group, the
discriminator register loads at E+9 and ``dmd_update`` rises at E+14.

4.4 AXI timing
--------------

The slave accepts AW and W together, in the same ``aclk`` cycle, and one
request at a time. With the core out of reset and no request outstanding,
``axi_awready``, ``axi_wready`` and ``axi_arready`` are high, and they are
high again from the ``aclk`` edge of the response handshake. A request
crosses to the core as a toggle, is executed by the core once at the next
``clk`` edge, and is answered from a toggle that the ``aclk`` side reads at
its next edge. A read performed at edge C returns the registers as they
stood before C, so BUSY reads 1 at the decision edge and 0 one edge later.
For a handshake at ``aclk`` edge X:

============================== ==========================================
request                        response valid at
============================== ==========================================
register write                 ``aclk`` edge X+2 (core edges)
register read                  ``aclk`` edge X+2
SLVERR, to any address         ``aclk`` edge X+2
map read                       at most ``aclk`` edge X+20
============================== ==========================================

A map read waits for a map cycle that no sweep update and no peak check
uses. A map read of an entry that a dwell is updating returns the entry
before or after the update; the order is free, so software reads the map
after DONE.

W1C on IRQ_STATUS clears the bits written with 1 at edge C. An event that
sets the same bit at edge C wins.

5 Resets
========

Both resets are synchronized in assertion and release, so every register
changes only at a clock edge, except ``axi_bvalid`` and ``axi_rvalid``,
which are cleared as ``aresetn`` falls. Each must be held low for at least 8
``aclk`` cycles (16 ``clk`` cycles), and together they form a power-on
reset.

5.1 Core reset (``rst_n``)
--------------------------

The core enters reset 8 ``clk`` edges after ``rst_n`` falls and leaves it 8
edges after ``rst_n`` rises. The AXI side sees ``rst_n`` through a
two-stage synchronizer and holds its ready outputs low from its third
``aclk`` edge after the fall, so no request is accepted after the core has
entered reset. A request that the core had not answered when it entered
reset is answered with SLVERR. The AXI side raises its ready outputs again
only once the core has left reset. ``rst_n`` alone clears every core
register, the map contents excepted, and the crossing toggles on both sides.

5.2 AXI reset (``aresetn``)
---------------------------

``aresetn`` alone returns the AXI side to idle. ``axi_bvalid`` and
``axi_rvalid`` are low from the fall of ``aresetn`` until the AXI side
leaves reset. The rest of the AXI side enters reset at the second ``aclk``
edge with ``aresetn`` low, from which every ready output is low, and leaves
it at the second ``aclk`` edge with ``aresetn`` high. It leaves the core and
the crossing toggles unchanged: a request already passed to the core is
executed and its response is discarded, and no new request is accepted until
that response has arrived.

6 Test
======

In ``shift`` both clocks run at 40 ns, ``test_mode`` is high, and
``scan_en`` selects shift. ``test_mode`` opens every clock gate and passes
both resets straight from their ports. No chain mixes ``clk`` and ``aclk``,
and none ends on a synchronizer's first stage.

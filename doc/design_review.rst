.. ===========================================================================
.. design_review.rst  Review findings and the tests that cover them
.. ===========================================================================

================================
Stilt-ACQ design review
================================

1 Findings of the plan review
=============================

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases by hand. Each finding below was fixed in the
plan or in the specification. The last column names the testbench run
(``test=...``) or flow run that covers the finding, and says so where that
coverage does not exist yet.

==== ======== ====================================== ============================== ==================================
id   severity failing case                           fix                            covered by
==== ======== ====================================== ============================== ==================================
R1   serious  A dwell that ends on the 16th          Dwells count stored spectra.   ``test=workload`` (maps of the
              segment's last sample sweeps slot 15   The sweep starts the edge      first and a later dwell against
              about 1,900 cycles before it is        after the 16th spectrum's last the model), ``test=missing``
              written, and sweep reads meet power    word. The store is frozen for  (a sample missing just before
              stage writes.                          the window, and a spectrum     the freeze). Four-state
                                                     starting inside it is dropped. simulation (make four-state).
R2   serious  The track offset restarted each dwell, Offset from m, which counts    ``test=workload`` (three dwells,
              so later dwells smeared a moving       every segment since the        nonzero Doppler rate, peak and
              carrier and the seed was 140 kHz off.  acquisition's first; the seed  seed against the model).
                                                     adds slope times m_h.
R3   serious  ``sweep_cycles`` was undefined and,    The figure is the store read   ``test=workload`` prints
              counted to the last map write, broke   window, read from the          ``FIGURE sweep_cycles`` from
              the 65,536 goal at L = 4.              SWEEP_CYCLES register.         SWEEP_CYCLES; DONE's edge
                                                                                    against the model covers fill
                                                                                    and drain.
R4   serious  A core reset during a map read lost    Resets synchronized in both    ``test=reset_core``,
              RVALID; an AXI reset near a core edge  edges, core reset delayed 8    ``test=reset_axi``,
              let a half-cleared word through.       edges behind the AXI side's    ``test=reset_both``.
                                                     ready, SLVERR for an
                                                     unanswered request.
R5   serious  A one-``aclk`` strobe is seen twice    Requests cross as toggles,     ``test=axi``.
              by ``clk``: W1C clears its own event   levels are held two core
              and one map read becomes two.          cycles.
R6   serious  A 60 um power-macro channel is 118%    Channel of at least 120 um     Placement of ``acq_branch`` and
              full.                                  with read registers, hold      the floorplan check in CI.
                                                     delays and ties only.
R7   serious  SRAM input hold is 0.85 to 1.05 ns     Early SRAM clocks and delay    Branch sign-off: hold +0.011 ns.
              at the slow corner.                    cells.                         Open at the top: its sign-off
                                                                                    misses hold by 0.174 ns at the
                                                                                    map macros' A_DIN (library hold
                                                                                    0.91 ns behind a 0.30 ns clock
                                                                                    slew).
R8   moderate ``irq`` from a ``clk`` register cannot ``irq`` and every ``axi_*``    Top sign-off: port budgets of
              meet its 8.7 ns budget.                output leave ``aclk``          ``irq`` and ``axi_*`` met in
                                                     registers.                     both modes at every corner.
R9   moderate Port groups constrained in one mode    Every port constrained in both ``signoff run --early`` on both
              only.                                  modes; branch views without    levels in CI.
                                                     case analysis.
R10  moderate A full-scale entry wraps after 1,025   Dwells 1 to 1,024, saturating  ``test=stop`` checks the
              dwells.                                map adds.                      clamp; the 1,024-dwell run is
                                                                                    beyond the bench budget (see
                                                                                    F2).
R11  moderate The map address wrapped the rate, so   Rates do not wrap, bins do.    ``test=peaks``.
              rate 15 was checked against rate 0.
R12  moderate An NCO loading only on ``smp_valid``   Load on arrival; five cycles   ``test=track``.
              made the round trip 12 cycles.         from discriminator to NCO.
R13  moderate The size ratio allowed three times     ``size_ratio = 1.0`` in the    Sign-off size checks: branch
              the estimate.                          limits.                        20,612 of 32,000, top 21,223 of
                                                                                    28,000.
R14  minor    At L = 8 the bus grew to 640 bits.     80 bits per branch, two beats  Specification and first
                                                     per group at L = 8.            synthesis.
R15  minor    The power macros do not fit the west   West end.                      Floorplan of ``acq_branch``.
              half of a branch.
R16  note     Clocks from two ports count as         ``related_clocks`` in the      ``signoff run`` crossings at
              unrelated unless related.              top's configuration.           the top: pass.
==== ======== ====================================== ============================== ==================================

2 Findings of the second plan review
====================================

A second reading of the plan raised the cases below. Each was settled in
the specification or the interface document before the RTL was written.

==== ======== ====================================== ============================== ==================================
id   severity failing case                           fix                            covered by
==== ======== ====================================== ============================== ==================================
S1   serious  A core reset alone after an odd number Toggles on both sides are      ``test=reset_core`` and
              of requests repeats the last request;  cleared only by the core reset ``test=reset_axi`` with odd and
              an AXI reset alone makes a new one.    path; ``aresetn`` alone leaves even request counts.
                                                     them and the core unchanged.
S2   serious  A second acquisition seeds from NCOs   START stops the loops and      ``test=track``.
              left at the old carrier and hands off  loads BASE_FREQ into every
              1.125 MHz away.                        NCO before the first segment;
                                                     the seed adds BASE_FREQ.
S3   serious  An asynchronous reset assertion near   Both resets synchronized in    By construction: no register
              a clock edge sends a half-cleared      release; every register that   that the request crossing reads
              request across.                        the crossing reads changes on  takes an asynchronous reset from
                                                     an edge (the response valids'  a port. Recovery and removal are
                                                     reset asserts at once, V4).    timed.
S4   moderate Equal map entries are normal and no    Tie rule by value, smallest    ``test=peaks`` (equal peaks at
              rule picked among them; a strict       slope magnitude, rate, bin;    three rates) and the model's own
              neighbor check rejected a steady       neighbor check by ratio, which test.
              carrier.                               equal neighbors pass.
S5   moderate No budget for skew between the         0.15 ns port skew, added to    Constraints; integration notes.
              ``clk`` and ``aclk`` ports.            inter-clock uncertainty.
S6   serious  AXI accepted requests while the core   Ready falls by the AXI side's  ``test=reset_core``.
              was already in reset.                  third edge; the core enters
                                                     reset at its eighth.
==== ======== ====================================== ============================== ==================================

3 Findings of the specification work
====================================

Writing the specification and the model raised these further points.

==== ======== ====================================== ============================== ==================================
id   severity failing case                           fix                            covered by
==== ======== ====================================== ============================== ==================================
F1   moderate The global maximum always exceeds or   Neighbor check by ratio to the ``test=peaks``.
              equals its neighbors, so a plain       neighbor sum, with a
              neighbor comparison rejects nothing.   threshold.
F2   note     At 1,024 full-scale dwells an entry    None needed in the design. The ``test=stop`` covers the
              reaches 4,294,901,760, below           1,024-dwell run needs about 88 clamp only; the saturating add
              0xFFFFFFFF, so saturation is a guard   million cycles, beyond the     at full scale is not reached by
              that legal settings never reach.       bench's 40 s budget.           a test yet.
F3   moderate The sweep start and the freeze depend  Transform schedule fixed in    Unit test of ``segment_fft``
              on when the FFT finishes, which        steps with the input write's   and ``test=workload`` against
              varies with input-write stalls.        stalls counted.                the model's edges.
F4   minor    A START whose ``acq_start`` reaches    The top arms for the next      ``test=restart``.
              the branches on the edge after the     sweep only from C+21, so a
              old dwell's last store write opens the ``sweep_start`` raised at A is
              old sweep for one edge, and STATUS.    ignored.
              SWEEPING stayed set.
F5   note     Some mutants change nothing seen at    None. Listed in the run        Mutants check at both levels.
              the ports: the unused bank's reads,    record of the mutants runs.
              resets of registers that are always
              loaded before use, and ``disc_freq``
              saturation, which no 12-bit input
              reaches.
==== ======== ====================================== ============================== ==================================

4 Findings of the floorplan reviews
===================================

After the first routed top, the floorplan was amended for the outline
goal and reviewed against the budgets (O1 to O4). The routed top's
floorplan change (test pins under the row channel, 1.26 um west pitch,
branch abstract open on TopMetal1) was reviewed again by one reviewer who
read only the requirements and the floorplan and outline sections (O5 to
O12). The third attempt at the goal outline (``TOP_OUTLINE=goal``) was
reviewed in the same way, against the requirements, the floorplan section
and the change (O13 to O20).

==== ======== ====================================== ============================== ==================================
id   severity failing case                           fix                            covered by
==== ======== ====================================== ============================== ==================================
O1   serious  At a 2,012 um die the corridor is      Test pins under the row        Crossing count in the floorplan
              about 119 um, with about 576 derated   channel; units held to the     check after global placement:
              upright tracks against 564 measured    spine by placement regions,    998 in the third attempt at the
              crossings.                             so only the AXI request and    goal outline (936 in the
                                                     response cross.                second), 780 on the routed
                                                                                    outline, all over 400. Regions
                                                                                    were not usable (run record:
                                                                                    top floorplans at the outline
                                                                                    goal). Open.
O2   serious  A 144 um spine has about 464 derated   Crossings cut to those the     Same check: 530 in the third
              horizontal tracks against 487          function needs, about 280.     attempt at the goal outline
              measured crossings.                                                   (771 in the second) and 510 on
                                                                                    the routed outline, over 325.
                                                                                    Open.
O3   moderate TopMetal1 is at 3.28 um pitch, so      Budgets at 3.28 um; the branch Routed top's global route over
              about ten tracks fit between straps    abstract obstructs TopMetal1   the branches; abstract written
              37.8 um apart.                         only at its straps.            by flow/abstract_lef.tcl.
O4   minor    99 west pins at 1.68 um span 164.6 um  1.26 um pitch and a bounds     Floorplan check ``west_pins``.
              against 134.7 um of spine between the  check of the west row.
              branch halos.
O5   serious  The routed outline fills 36.4% of the  None in this floorplan: at the Listed in signoff/pending
              area left to the top against 50%; a    goal outline (4,029.60 x       (``die_area_um2``) with the
              4,021.92 x 2,010.96 um die would meet  2,014.74 um) global routing    three goal attempts; the third
              it.                                    did not converge.              stopped at 5,620 overflow.
O6   moderate The budgets are derived for a 144 um   The specification states the   Floorplan section of the
              spine and the goal corridor, not for   budgets' source outline.       specification.
              the routed outline.
O7   moderate At L = 8 the partial sums of one       None: ``SWEEP_LANES`` is       Sign-off size and goals checks
              column would put 368 nets across the   frozen at 2.                   at L = 2.
              row channel cut.
O8   moderate A TopMetal1 run across a branch has    Antenna repair after global    Sign-off antenna check and the
              about 1,519 um2 of metal, beyond one   route with a 30% ratio margin, kit deck in DRC on the routed
              minimum diode's protection for a small and diodes at the branch edges top.
              gate.                                  (flow/route.tcl).
O9   moderate The keep-out holds no cells and no     Fill is not routing: the GDS   DRC in the top's sign-off.
              routing, so its density windows may    stage fills the whole die.
              fail metal density.
O10  minor    82 test pins at 1.92 um span 157 um,   Pins centred under the channel Floorplan check ``pin_sides``;
              beyond the 39.84 um channel.           reach the channel through the  global and detailed route of the
                                                     14.5 um band below the south   routed top.
                                                     branches' obstructions.
O11  minor    2 x 2,109.24 um is 4,218.48 um, not    The width is rounded to the    Floorplan check ``outline``
              4,218.72 um.                           0.48 um site, ratio 2.0001.    (2:1 within 0.005).
O12  minor    The top's grid names no upright strap  The top's grid has TopMetal1   Grid check and IR drop in the
              layer for its own cells, and such      straps at a 75.6 um pitch,     top's sign-off; global route of
              straps take signal tracks.             which now also cross the       the routed top.
                                                     branches between the branch's
                                                     own straps, leaving about 16
                                                     signal tracks per 75.6 um.
O13  serious  The 147.42 um goal spine gives about   None at the goal outline,      Floorplan check after the third
              475 derated tracks, and the third      which is not the layout of     attempt's placement (530). Open.
              attempt put 530 nets across it against record.
              the 325-net budget.
O14  serious  The 114.52 um goal corridor loses its  None at the goal outline; the  Third attempt's global route: 728
              50% cap while the target density rises routed outline keeps the cap.  overflow in the corridor. Open.
              to 0.85; its Metal2 and Metal4 give
              about 400 derated tracks, the whole
              budget, before pin access.
O15  serious  An open street places logic between    None at the goal outline; the  Third attempt's global route:
              banks 1 and 2, whose nets to pair B    routed outline keeps the       2,712 overflow over bank 2 and
              and the peak check cross a macro on    street blocked.                1,217 over bank 1. Open.
              TopMetal1 only.
O16  moderate Nothing checks that the keep-out stays The top's floorplan fails      flow/stilt_acq/floorplan.tcl at
              east of the branches; with a map macro where the keep-out reaches the both outlines.
              narrower than about 370 um it would    branches.
              cover part of u_branch1 at the goal.
O17  moderate TOP_OUTLINE given on make's command    The outline script applies it  flow/outline.tcl; the routed
              line reaches the branch's stages as    at the top only, whose stage   floorplan report is unchanged.
              well, and the outline script applied   commands carry it.
              it there.
O18  moderate Neither outline meets every target,    The die area stands in         signoff/pending and the floorplan
              and the floorplan section named only   signoff/pending; the floorplan section of the specification.
              the goal.                              section names the routed
                                                     outline as the layout of
                                                     record.
O19  minor    The budgets come from a 144 um spine;  The floorplan section gives    Floorplan section of the
              the goal spine is 147.42 um, 137.42 um both widths.                   specification.
              between the branch halos (about 443
              tracks).
O20  minor    The corridor comment of the floorplan  Comment corrected.             flow/stilt_acq/floorplan.tcl.
              script named a 40% gap that the script
              does not build.
==== ======== ====================================== ============================== ==================================

5 Findings of the map column review
===================================

Three floorplans at the goal outline failed at global route on
north-south wires over the map macros. The floorplan section was amended
with a rearranged map column (channel B level with the spine, each pair's
logic in its own channel) and reviewed by arithmetic against the budgets
(M1 to M4). The change that builds it (``TOP_OUTLINE=goal`` floorplan,
per-pair clock gates and read selection in ``map_ctrl``, the crossing
counts) was then reviewed by one reviewer who read only the requirements,
the floorplan section and the change (M5 to M12). The runs named below are
in the run record of the rearranged map column. The per-pair gates were
tried and are not in the design, so M3 and the findings on them stay open.

==== ======== ====================================== ============================== ==================================
id   severity failing case                           fix                            covered by
==== ======== ====================================== ============================== ==================================
M1   serious  Every net between the spine and the    Counted after global placement Crossing count ``mouth``: 409 to
              east region crosses the spine's mouth  and judged at global route;    533 in every goal run, 426 at the
              (x 3,110.9 um, about 474 derated       moving the register file and   routed outline, all over 325.
              tracks); with the register file, track the peak check east was        Moving those units east raised it
              loop and adder tree in the spine it    tried.                         (591 to 635). Open.
              carries about 554 nets against 325.
M2   moderate The corridor count took the worst      Counted at each macro's        ``bank_0`` to ``bank_3`` in the
              level line of the map column, inside   mid-height, over the corridor  crossing report, with
              channel A below bank 1's halo, and     and the macro.                 ``bank_N_worst`` beside them.
              counted bank 1's own pin nets.
M3   moderate One pipe gate (1,012 sinks) and one    One pipe gate and one tree     Tried: locked testbench 12 of 12
              tree gate serve both pairs, so each    gate per pair, and one for the runs passed; at the routed
              gated subtree spans both channels      best stage.                    outline the demodulator port
              608.5 um apart.                                                       registers then missed port skew
                                                                                    (0.721 ns). Not in the design.
                                                                                    Open.
M4   minor    The east pin row check added 111       The floorplan script bounds    ``east_pins_y_um`` in the
              pitches to its start, so the row ended the first and last pin         floorplan report (939.12 to
              0.34 um past the halo although the pin centres.                       1,077.72 um).
              centres fit.
M5   serious  The crossing count at each macro's     The worst line over each macro ``bank_N_worst`` in the crossing
              mid-height misses nets that turn into  (2 um steps, 5 um clear of its report. Not held to a budget.
              the spine or a channel before that     edges) is reported beside the
              line (released placement: bank 2 537   mid-height count.
              at mid-height, 652 at its worst).
M6   moderate A channel count missed nets to a       Pins within 2 um of the        ``channel_0`` and ``channel_1``
              macro pin, whose centre lies just      channel count; the spine's     and ``spine_worst`` in the
              inside the macro; the spine was        worst line is reported too.    crossing report.
              counted only at its mouth.
M7   moderate The channel cap counted scan at an     Scan flops at their scan area  Floorplan report
              eighth and left out the read           and the demodulator registers  ``map_channel_cells``.
              selection and the demodulator          in channel B; a cap per
              registers: 65% against 71% and 78%     channel.
              needed.
M8   moderate The goal floorplan read two            Plain settings in the script.  Goal floorplan in CI.
              environment variables that nothing
              set and that no stage key held.
M9   moderate flow/stilt_acq/units.tcl was not       Added.                         CI from a clean checkout.
              under version control though two
              stages name it as an input.
M10  minor    At L = 2 banks 0 and 2 (1 and 3) are   None needed: the gated         Open with M3.
              hit together, so synthesis merges      subtrees are per channel,
              their valid registers and both pipe    which is the point of the
              gates' enables trace to the same 13    split.
              flops.
M11  minor    Per-pair gated clocks stop synthesis   Recorded in the run record.    Open with M3.
              merging registers across pairs: +142
              flops and about 10,300 um2, which
              leaves about 2,200 um2 before the goal
              die grows a row.
M12  note     With ``test_mode`` raised during       None: no pattern set is        Open with M3.
              operation, unused pair and best        delivered, and the ports'
              registers hold other values than       function is unchanged.
              before.
==== ======== ====================================== ============================== ==================================

6 Findings of the stacked outline review
========================================

Six two-row floorplans at the goal outline failed at global route, with
the spine's mouth over its budget in every run. The floorplan section was
amended with a derivative arrangement: four branch strips stacked from the
south, a west column for the sample pipe and one column east of the
strips. The plan's arrangement was reviewed by arithmetic against the
budgets (D1 to D5). The specification's stacked outline section, written
from it, was then reviewed by one reviewer who read only the requirements
and that section, with the kit's LEF and Liberty for figures (S1 to S18).
The runs named below are in the run record of the stacked outline.

==== ======== ====================================== ============================== ==================================
id   severity failing case                           fix                            covered by
==== ======== ====================================== ============================== ==================================
D1   serious  The sample pipe (two register stages,  A 35.04 um west column holds   Floorplan check
              the gap check, ``overrun`` and the     the sample pipe, with a buffer ``sample_registers`` at placement;
              shared valid) sat between the die's    at every sample pin; ``clk``   top sign-off port skew and
              sample pins and the strips, and        reaches it along a row         electrical checks; locked
              carrying 98 sample nets to the band    channel.                       testbench unchanged.
              and back needs 98 nets in a 20 um
              channel of 2 x 47 tracks.
D2   serious  Face to face at the strip's east end   Taken into the strip at        Branch global route of variant 1:
              the power macros have 92.16 um         92.16 um (variant 1), then     7,656 overflow, mostly Metal3 at
              between pin edges, not 120 um, and     the power macros laid end to   the power stores; variant 2
              the channel's mouth is budgeted at     end along the south edge       routed with no overflow.
              about 205 nets.                        (variant 2).
D3   serious  Only the top read the outline option,  ``OUTLINE`` is read by both    CI floorplans both outlines; the
              and a strip abstract obstructing       levels, each outline builds    two-row build keeps release 1.2's
              TopMetal1 would block the two-row      in its own folder, and the     dies.
              top's crossings.                       abstract follows the outline.
D4   moderate The band budget took upright tracks    Budgets from the flow's tracks Floorplan check and the flow's
              at 0.42 um; the flow's are 0.48 um.    at 47% of raw: band 545, map   crossing report after global
                                                     channel mouths 355.            placement.
D5   minor    111 demodulator pins at 1.26 um need   Both map channels are 160 um   Floorplan check ``pin_sides``.
              138.6 um, more than a 140 um channel   between pin edges.
              leaves between halos.
S1   serious  The map column was read as bank 0,     None in the layout: pair B's   Floorplan check ``keep_out`` and
              channel A, bank 1, channel B, bank 2,  top lies 229 um below the      ``macro_orient``.
              channel C, bank 3, which puts bank 3   keep-out. The section now
              in the keep-out.                       names each pair's banks and
                                                     channel.
S2   serious  Fed only at their ends, the top's      None: sign-off feeds the top   Top sign-off ``ir`` and the
              TopMetal2 straps would drop about      at its TopMetal2 supply pins,  project's IR across the levels.
              3.5% at 553 mA.                        as for the two-row top; the
                                                     bump plan is the SoC's.
S3   moderate The demodulator pins were read as      As S1: they lie between the    Floorplan check ``pin_sides``.
              lying in the keep-out's part of the    halos of banks 2 and 3, at
              east edge.                             channel B's east end.
S4   moderate The row channels' rails reach no       A TopMetal2 strap along each   Grid stage connectivity check;
              TopMetal1 strap, since the straps      row channel, and the core's    sign-off ``grid``.
              stop at the strips.                    TopMetal1 straps run up to the
                                                     strips' edges there.
S5   moderate Inputs with a zero minimum delay miss  Hold repair in the flow.       Top sign-off hold at the fast
              hold by about 0.5 to 0.7 ns at the                                    corner.
              capture registers.
S6   moderate The strip's west registers sit 2.9 mm  In the strip the tree's        Branch sign-off ``clocks``:
              from its clock pin, and their arrival  buffers are 200 um apart and   0.405 ns. Top: 0.960 ns at
              could leave the 0.5 ns window; at the  it is balanced as one tree.    commit 09e656a; the column's own
              top the west column lies 4.8 mm from   At the top the west column has tree in b13b319 (run record,
              the root.                              a tree of its own, fed from    section 6).
                                                     the clock pin.
S7   moderate The power-store channel's mouth        As D2: no channel in variant   Branch crossing report and global
              budget leaves out nets passing the     2.                             route.
              pair.
S8   moderate The map macros' Metal4 supply pins     None: the top's macro grid     Top grid connectivity check and
              need Metal5 straps.                    has them (24 um pitch).        sign-off ``grid``.
S9   moderate The pin rows and budgets are sized at  None: L = 2 is the set value   Floorplan check ``pin_rows``.
              L = 2 and would grow at L = 4 or 8.    (section 10.1).
S10  moderate Two outlines in one project.           None: the derivative keeps the CI floorplans both outlines.
                                                     two-row build until the
                                                     stacked outline signs off.
S11  minor    TopMetal1 density in a strip is about  None in the layout.            Branch and top sign-off ``drc``.
              6% against the deck's minimum.
S12  minor    The keep-out side is 501.795 um, not   None: the floorplan takes a    Floorplan check ``keep_out``.
              501.79 um.                             quarter of the die height.
S13  minor    The die is 0.12 um short of 2:1.       None: within the check's       Floorplan check ``outline``.
                                                     tolerance of 0.005 on the
                                                     ratio.
S14  minor    The area condition alone gives a       None: the stack sets the       Floorplan report
              lower height than stated.              height, as section 10.4 says.  ``height_limits_um``.
S15  minor    Rows allow 93.60 um between the        As D2.                         As D2.
              facing power stores, not 92.16 um.
S16  minor    The map channels' cap was not stated.  70% each, stated.              Floorplan report
                                                                                    ``map_channel_cells``.
S17  minor    No pin for a divided AXI clock.        None: ``aclk`` is a port.      Top sign-off ``clocks``.
S18  note     The loop's legs each cross 2.9 mm.     None: each leg fits one        Branch and top sign-off slack;
                                                     cycle, as the port budgets     locked testbench.
                                                     give.
==== ======== ====================================== ============================== ==================================

7 Findings of the stacked top's closure
=======================================

The records of the stacked top (runs 5 and 6 of its run record) were read
for the causes of its sign-off misses. Each reading below was checked
against the reports before anything was changed, and the run record of
the stacked outline gives the figures (sections 8 to 13).

==== ======== ====================================== ============================== ==================================
id   severity failing case                           fix                            covered by
==== ======== ====================================== ============================== ==================================
C1   serious  Routed, the 09e656a top read hold      The stacked top's clock nets   Routed against estimated clock
              -0.321 ns against +0.078 ns at its     route on Metal4 to TopMetal1,  arrival of the d997075 route
              tree stage. Confirmed: the router put  and the tree's trunk nets keep (scripts/clock_compare.py): +0.12
              182 of the clock's 244 mm on Metal2    their double spacing.          / +0.16 ns mean, 23 hold misses at
              and Metal3, and the tree arrived 0.27                                 fast; sign-off hold.
              ns (fast) and 0.49 ns (slow) later
              than its estimate, unevenly (0.17 to
              0.68 ns at fast), which explains 238
              of the 239 hold misses between
              registers.
C2   serious  ``aclk`` port registers arrived at     None of its own: the 0.28 ns   Sign-off ``clocks`` of the d997075
              2.929 ns and ``clk`` ones at 3.212 ns  came from the routed ``clk``   ECO database: ``clk`` 2.833 ns,
              at the 09e656a sign-off, and the hold  tree (C1). On the tree         ``aclk`` 2.808 ns.
              cells on the paths between them cost   estimate the two were 0.09 ns
              1.45 ns of setup. Confirmed as a       apart, and the ECO balances
              consequence of C1.                     them again on the extraction.
C3   moderate With Metal4 and TopMetal1 at no        The global router counted no   The top's route with the
              reserve, detailed routing was slow.    TopMetal1 track as lost to the obstructions: 0
              Read: every violation left after 40    2.2 um power straps, which     violations at iteration 6 of the
              iterations was a Metal5 short to a map cover no track centre; the     first pass (d997075: 2 after 60).
              macro's Metal5 stripe, over banks 1    detailed router loses 2 or 3   Fixes that failed: a region
              and 2 under a TopMetal1 strap, on nets beside each (22%). Over the    reserve (it acted on the whole
              from one map pair's channel to the     map column, where TopMetal1 is die), a reroute in the ECO, and
              other's. The band itself routed clean. the only upright layer, those  Metal5 straps at 48 um (run
                                                     tracks get routing             record, sections 10, 12 and 13).
                                                     obstructions for the global
                                                     router.
C4   moderate ``make signoff`` stopped at the        Every step after the branch's  ``make -n signoff`` at both
              branch's ``record`` check, so the      flow runs, the target lists    outlines; a stubbed run with
              top's sign-off and the project checks  the failed steps and exits     failing steps.
              never ran on a stacked layout.         non-zero, and the project
                                                     checks read the outline's
                                                     build folder.
C5   moderate The band's budget of 545 was 47% of    The budget is derived from the Specification, section 8.1; the
              its raw tracks, a planning figure, and global router's capacity at    floorplan check (band 713 at the
              every stacked top crossed it 657 to    the flow's reserves, less the  placed top, 961 allowed).
              713 times.                             power grid: 961 nets. The
                                                     router's own capacity read
                                                     959.
C6   serious  Flat timing of the stacked top (commit The ECO sizes up drivers on    Flat timing and sign-off of the
              3cf2e00) failed setup by 0.109 ns on   paths under 0.05 ns of routed  ECO database after the step (run
              the aclk request through the register  setup, in place, and routes    record, section 13) and of the
              read mux, which sign-off passed at     their nets again with the late release 2.0 run.
              +0.043 ns: the ECO repaired setup only electrical round.
              on the estimate, before legalization
              and the reroute.
C7   serious  The tree stage of the first top with   The seed is selected by        Tree stage of ba0da08's top:
              release 2.1's RTL read -0.878 ns on    ``tracking``, a register; the  -0.051 ns (run record of release
              231 loop registers: the neighbor       loop gate opens at every       2.1, section 2); the bench is
              check's acceptance selected the seed   decision; the mean step's      unchanged.
              in fll, every pll_b and corr, and then carry moves to the filter
              opened the loop gate; the LOOP_GAIN    cycle.
              write reached ``common_step`` through
              the remainder add (-0.38 ns).
C8   serious  Release 2.1's first routed top (run    The outer row channels take    Run F (2d54ff4): global route at
              C) needed 48 global-route iterations   no cells; each branch-edge     no overflow at its 6th iteration,
              and read -0.729 ns routed: branch      diode goes beside its pin,     repaired +0.241 ns, ECO -0.015
              port registers packed the south row    just outside the strip's east  ns, sign-off +0.030 ns (run
              channel's mouth, and the diodes of     or west edge.                  record of release 2.1, sections 3
              the strips' east-edge pins were                                       and 4).
              placed above each strip, at the
              channels' mouths.
C9   serious  The grid cut the middle row channel's  The finish stage adds a        Top sign-off's IR check: VDD
              VDD strap to 2 um on the channel's     channel's missing strap, with  0.20% against 2.75% (run record
              edge, off its TopMetal1 stubs: VDD     a via on every TopMetal1 shape of release 2.1, section 5).
              drop 2.75% at sign-off (1.0% allowed). of the net that it crosses.
C10  moderate Flat timing of release 2.1's top (run  The late round buffers, on     Release run of 6b134c3: ECO +0.090
              F) missed setup by 0.015 ns at         paths under 0.05 ns of routed  ns, flat timing +0.022 ns at
              func/slow: an ``sg13g2_nand3_1``,      setup, each net over 100 um    func/slow, sign-off +0.200 ns (run
              which has no larger size, drove the    whose driver is a logic cell   record of release 2.1, sections 6
              configuration clock gate's enable 471  at its largest size.           and 7).
              um away, and the late round could only
              size.
==== ======== ====================================== ============================== ==================================

8 Findings after release 2.0
============================

Directed simulation of the top at ``SWEEP_LANES`` = 2 and 8 and a reading
of the view step found the faults V1 to V5 in release 2.0. The change of
the tracking loops (V2) was then reviewed as the plan was, by a reviewer
who had no part in it, working concrete cases against the release's loop
in simulation (T1 to T3).

==== ======== ====================================== ============================== ==================================
id   severity failing case                           fix                            covered by
==== ======== ====================================== ============================== ==================================
V1   serious  START 3 to 5 edges after the top       A START or STOP drops every    ``test=stop``: START 3 or 4
              captures a beat of the final dwell's   map operation in flight, so no edges after the top captures
              sweep: the beat's operations, already  map write or candidate of the  the beat of the peak entry,
              in the map pipe, reached the running   ended acquisition follows it.  then all-zero samples; the
              peak after ``acq_begin`` had cleared                                  next map and peak must be 0.
              it, and the next acquisition reported
              and handed off to a stale entry.
V2   serious  With every NCO held on a clean tone,   The mean phase step moves into ``dmd_freq`` of the tracking
              ``dmd_freq`` moved 166 to 276 bin per  fll at each update, with the   runs against the model, and at
              second of samples: fll and every       remainder carried, so fll is   every ``dmd_update`` the step
              pll_b integrated a discriminator bias  the NCOs' mean frequency       of ``dmd_freq`` less M must be
              in opposite directions, and only their rounded down (specification,   E <<< KF.
              sums were steered.                     section 5).
V3   moderate An update filtered at B+41 reached     ``dmd_freq`` takes a copy of   ``test=track``: an update
              ``dmd_freq`` at the hand-off strobe    fll made with the NCO control  filtered at B+41 of the second
              B+42 in place of SEED_FREQ.            word.                          decision; ``dmd_freq`` is
                                                                                    SEED_FREQ at every hand-off
                                                                                    strobe.
V4   moderate ``axi_bvalid`` or ``axi_rvalid``       Their reset asserts as         ``test=reset_axi`` and
              stayed high for two ``aclk`` edges     ``aresetn`` falls and is       ``test=reset_both``: a held
              after ``aresetn`` fell, as the AXI     released through two stages;   write and read response, then
              side's synchronizer passed the fall.   copies inside keep the readies ``aresetn``; monitors of the
                                                     and the crossing as they were. valids from its fall.
V5   moderate The top's abstract obstructed Metal1   The view step cuts the         scripts/check_abstract.py in
              to Metal5 over the fuse-bank keep-out, keep-out out of Metal1 to      ``make load-views`` and its bad
              so the SoC could neither place nor     Metal5 and writes an OVERLAP   inputs (tests/cases).
              route there.                           outline of the die less the
                                                     keep-out.
T1   moderate The hand-off selected the carried      The remainder is selected by   Reviewer's simulation of the
              remainder, which put ``accept`` ahead  ``tracking``, a register,      loop against the release's: NCO
              of a 34-bit add (an estimate of 0.58   with the same results.         words equal over about 230,000
              ns lost on the path).                                                 updates.
T2   moderate A pll_b leaves the signed 32-bit range None in the design: the NCO    Specification, section 5 states
              only when the NCO words are over half  words are unaffected, and      it; README lists it.
              the range apart (a branch unlocked for locked loops keep the bound.
              a full lap); ``dmd_freq`` is then off
              by a multiple of 2^30 until the next
              hand-off.
T3   minor    "the mean of the four NCO words" is    The documents take each word   Specification, section 5;
              not true of plain 32-bit words near    as a signed offset from fll,   interface, section 1.3.
              the wrap, and "the NCOs hold BASE_FREQ and name every load of the
              outside tracking" was untrue after     NCOs.
              reset.
==== ======== ====================================== ============================== ==================================


9 Findings after release 2.1
============================

A measurement of release 2.1's top GDS (commit f16ba23) with the kit's
antenna deck read strictly, a diode or a driver counting only from the
layer that joins it, found the fault A1, which neither OpenROAD's
antenna check nor sign-off's shows. The first layout with its fix
showed A2 at sign-off and A3 in the new check (run record of release
2.2).

==== ======== ====================================== ============================== ==================================
id   severity failing case                           fix                            covered by
==== ======== ====================================== ============================== ==================================
A1   serious  ``u_branch2/cfg_data[3]`` (top net     A diode beside each gate that  ``make gds-antenna`` on both
              ``net10126``) reached 898 on Metal4    an input port drives at both   levels' GDS, in ``make
              against 200, with the gate and wire    levels, beside every SRAM      signoff``; its bad inputs in
              inside the branch. The branch's        input, and, at the top,        tests/cases, in CI.
              abstract has no gate area, and the     beside each branch input and
              top's diode beside the pin can join    each gate that a branch
              the net above the branch's own wire    drives; clock nets included.
              to its gate.
A2   serious  The ECO's late round sized an          Each late round repairs hold   Sign-off of the top and flat
              ``sg13g2_inv_1`` up for its 218 fF     at 0.03 ns after its changes,  timing (run record of release
              load, and a map read register's short  and a round follows while      2.2).
              path through it missed hold: -0.008    routed hold is under zero.
              ns at sign-off, fast corner.
A3   moderate Two gates of the top's own nets read   None yet: OpenROAD's check     ``make gds-antenna`` fails on
              200.2 and 200.1 against 200 on Metal4  passes both nets, and its      them; listed as a miss
              with the strict reading, which fit     repair with a 30% margin       (signoff/pending).
              ``net7352`` and ``net9023``, 343 and   added no diode on that
              580 um of Metal4 from repair           layout.
              repeaters joined above Metal4.
==== ======== ====================================== ============================== ==================================

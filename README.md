# Stilt-ACQ

Stilt-ACQ is the acquisition and carrier-tracking engine of a four-branch
troposcatter modem, built on IHP SG13G2 at 115.2 MHz. Four copies of the
hardened partition `acq_branch` (NCO derotator, pilot wipe-off and
pre-integration, 256-point FFT, 16 stored power spectra, Doppler-rate sweep)
feed the top `stilt_acq`, which adds their partial sums into a map of 4,096
hypotheses, picks and checks the peak, and hands off to frequency- and
phase-lock loops that steer all four NCOs. Control and map readout use
AXI4-Lite. The design holds 16 SRAM macros.

![stilt_acq routed](runs/stilt_acq_release_2.2_route.png)

## Results

The table gives the specification's targets against the measured results
of release 2.2's build (runs/release_2.2.rst): the flow of both levels at
commit 6029436 from a build folder emptied at the start, its sign-off of
each level and the project's checks (the steps of `make signoff`, run one
by one). Both levels read SIGNOFF PASS. The sign-off figures are `signoff run`'s, the flow
figures the route stage's own reports. The project's GDS antenna check
fails at the top on two gates (Release 2.2, State).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.680 ns at the slow corner with 5% OCV and 0.3 ns uncertainty | branch: setup +0.386 ns, hold +0.009 ns; top: setup +0.264 ns, hold +0.076 ns | sign-off of each level |
| flow against sign-off | the flow's routed figure close to sign-off's | branch +0.088 / +0.004 ns against +0.386 / +0.009 ns; top +0.093 / +0.040 ns against +0.264 / +0.076 ns | route stage reports |
| sweep throughput | sweep_cycles * lanes <= 65,536 | 32,768 * 2 = 65,536 | bench, workload run |
| sweep lanes | 2, 4 or 8, nearest the planned size | 2 | runs/first_synthesis.rst |
| size | at most 32,000 cells per branch and 28,000 at the top (the plan as corrected after the first synthesis at `SWEEP_LANES` = 2, held by the locked limits) | 20,612 branch, 22,835 top, 105,283 in all (logic cells) | sign-off size checks |
| tracking round trip | at most 10 cycles | 5 cycles at every phase of `smp_valid` | bench, track run |
| branch outline | 52% utilization, die at most 1,420,000 um2 | strip of 2,895.36 x 483.84 um (1,400,891 um2), 52.0% at the floorplan, 53.5% placed | floorplan check |
| top outline | 2:1, 50% of the area left to the top, die at most 8,125,000 um2 | 4,021.92 x 2,010.96 um (8,087,920 um2), 51.2% placed | floorplan check and sign-off goals |
| crossings | the stacked top's cuts within the budgets that the global router's capacity gives (specification, section 8.1) | band 751 against 961, the map channels 180 and 222 against 355, the west column's edge 106 against 126 | floorplan check of the placed top |
| keep-out | no cells, no routing below TopMetal1 | 502.74 um square, no cells; Metal1 to Metal5 obstructed in the layout, open to the SoC in the abstract | floorplan check, abstract check |
| row channels | at least 18.9 um between the strips | 18.90, 22.68 and 18.90 um; the two outer channels take no cells | floorplan check |
| static IR drop | 2.5% per rail (1.5% branch, 1.0% top) | branch 0.065% (VSS), top 0.210% (VDD), 0.162% (VSS) at sign-off; added by make ir-levels from both sign-offs 0.227% (VSS) and 0.267% (VDD) | sign-off of each level, make ir-levels |
| flat timing | every level's netlist and SPEF, all corners and modes | passes at every corner and mode; setup +0.088 ns at func/slow (inside `u_branch0`), hold +0.038 ns (fast); every net annotated | make flat-timing |
| timing models | the branch's Liberty views against flat timing | largest setup error 0.344 ns (slow), 0.175 ns (typ), 0.115 ns (fast) in func over the 20 worst setup paths across the branch edge; largest hold error 0.155 ns (slow, func) and 0.327 ns (slow, shift) | make flat-timing |
| clock slew | 150 ps at the typical corner | met at both levels; branch worst 100.4 ps, top 54.6 ps | sign-off of each level |
| port skew | registers on port paths within 0.5 ns of the mean | met at both levels; branch 0.409 ns, top 0.297 ns at `u_peak.pair_sum_q[21]` (`clk`, slow corner, func), 0.112 ns on `aclk` | sign-off of each level |
| electrical | Liberty's slew, capacitance and fanout limits | met at both levels | sign-off of each level |
| DRC, LVS | clean | clean at both levels | sign-off of each level |
| antenna | antennas, among sign-off's checks | signoff's antenna check clean at both levels; `make gds-antenna` (the kit's deck read strictly, macros' metal and gates included): branch clean, top 200.2 and 200.1 against 200 on two gates, listed | sign-off of each level, make gds-antenna |
| power | at the sustained workload | top 72.35 mW (branch 13.99 mW each), typical corner (estimate: typical corner and zero-delay activity) | sign-off |
| port results | IHP netlists equal the sky130 reference on the workload | equal: 1,757 `dmd_*` changes and 4,096 map reads against the model, 0 differences, on the routed IHP netlists of both levels and the sky130 reference | make port-results |
| scan | every chain shifts | 8 chains per branch and 40 at the top shift their full length | make scan-shift |
| four-state, kit layer | no unknown control output after reset; only the kit layer differs between the builds | pass | make four-state kit-layer-diff |
| views | every view loads in a fresh session and times | every view built, its SPEF fully annotated at three corners, and loaded and timed at three corners at both levels; the top's abstract leaves the keep-out open | make views load-views |
| mutants | 26 of 30, 14 of 20 | top 27 of 30 and 19 of 20; branch 26 of 30 and 14 of 20 (mutant 103 proved equivalent in this build's sign-off; State) | sign-off, CI |
| coverage | 90% of lines and branches | branch 100% and 100%, top 100% and 99.9% | sign-off |

## Release 2.2

Version 2.2 mends an antenna fault of release 2.1's layout (design
review, section 9; runs/release_2.2.rst). Measured on the top's GDS with
the metal and gates inside its macros, by the kit's antenna deck read
strictly (a diode or a driver counts only from the layer that joins it to
the gate), the net into `u_branch2/cfg_data[3]` reached 898 on Metal4
against 200. Neither OpenROAD's antenna check nor signoff's sees the
gates and wires inside a branch. RTL, floorplans and constraints are
release 2.1's; the flow changes in two places:

- Global route puts an `sg13g2_antennanp` beside each gate that an input
  port drives, at both levels, beside every SRAM input (before: only on
  nets over 150 um), and at the top beside each branch input and each
  gate that a branch drives, clock nets included: 831 diodes in the
  branch and 2,120 at the top.
- The ECO's late round repairs hold after its changes. On the first top
  layout with the diodes it had sized an inverter up for its load, and a
  short path through it missed hold by 0.008 ns at sign-off.

`make gds-antenna` runs the strict reading of the kit's deck on both
levels' GDS and fails on any item; `make signoff` runs it beside the
top's sign-off. On release 2.2's layout the branch's GDS is clean and the
fault is gone from the top's, but two gates of the top's own nets read
200.2 and 200.1 against 200 on Metal4, where each net's driver joins only
above Metal4. OpenROAD's check passes them, so the flow's antenna repair
does not act on them. They are listed in signoff/pending and below
(State, Open).

Release 2.2's results come from a development build, not a release run
in a clean clone: the session's build folder started empty, the branch
and the top were laid out from committed files (commit 3cbbcfc; the top
again with 6029436, whose change the branch's route stage repeated to
the same databases and views byte for byte), and each step of `make
signoff` was run on its own. `acq_branch` read SIGNOFF PASS (30 passed,
mutant 103 proved equivalent, 14 of 20 control mutants). `stilt_acq`'s
first sign-off of this layout passed every check but `record`, whose
endpoint counts rose (14 to 18 excepted, 27,352 to 27,354 timed); the
reset ports, which the two exceptions name, each drive one new diode,
which accounts for them if each diode's pin counts under both. The two
counts were written to runs/signoff.csv by `signoff run --record --only
constrained,exceptions`; the other
recorded figures are release 2.1's, which this layout meets within the
record's bounds. A second sign-off of the same build then read SIGNOFF PASS (31 passed, record included), with the same figures. Every project check passed but
`gds-antenna` at the top.

For the SoC, release 2.2 changes only the layouts inside both abstracts:
ports, pins, die, straps, registers and cycle timing are release 2.1's.
Each gate that a top input drove at global route has a diode beside it
(all within 63 um of a pin of their net in the final layout), so the
SoC's wire into an input is protected at the gate; the SoC still needs a
diode beside each of its gates that a top output drives (integration
notes, section 1).

## Release 2.1

Version 2.1 mends five faults of release 2.0 (design review, section 8;
runs/release_2.1.rst). Four are RTL changes in the top's own modules,
made after RTL freeze for failing cases found by directed simulation; the
fifth is in the view step. Each has a check that fails on release 2.0:

| fault | change | check |
|---|---|---|
| A START just after the top captured a beat of the final dwell's sweep left that beat in the next acquisition's peak and hand-off | a START or STOP drops every map operation in flight | `test=stop` |
| `dmd_freq` walked off the carrier (166 to 276 bin/s) while every NCO held it | the mean phase step moves into fll, so `dmd_freq` is the four NCO words' mean rounded down (specification, section 5) | the tracking runs' `dmd_freq` against the model, and the step of `dmd_freq` at every update |
| `dmd_freq` at the hand-off strobe already carried an update filtered at B+41 | `dmd_freq` takes fll as the NCO words were formed | `test=track` |
| `axi_bvalid` and `axi_rvalid` stayed high for two `aclk` edges after `aresetn` fell | their reset asserts as `aresetn` falls, released through two stages | `test=reset_axi`, `test=reset_both` |
| the top's abstract obstructed Metal1 to Metal5 over the fuse-bank keep-out | the keep-out is cut out of those layers and an OVERLAP outline of the die less the keep-out is added | scripts/check_abstract.py in `make load-views`, bad inputs in tests/cases |

For the SoC, release 2.1 changes the meaning of `dmd_freq` and its value
at the hand-off strobe, clears the two response valids as `aresetn`
falls, and opens the keep-out in the top's abstract. Ports, registers and
cycle timing are otherwise those of release 2.0. The interface document
also states thirteen cycle outcomes that it did not give before; the
design is unchanged by them.

Release 2.1's release run is `make signoff` in a clean clone of commit
6b134c3 (runs/release_2.1.rst). It exited 0 after 14,843 s with no failed
step. `acq_branch` gave SIGNOFF OPEN (28 passed, open: mutants, under its
tool row), and `stilt_acq` SIGNOFF OPEN (29 passed, open: levels, which
reads the branch's verdict; record and goals passed). Every other check of
both levels and every project check passed, flat timing included. The top
was laid out five times (runs A, B, C, F and the release run), and
against release 2.0 its flow changes in four places:

- The two outer row channels take no cells. The placer had packed
  registers that drive the branches' inputs into the south channel's
  mouth, where a three-iteration global route overflowed 154 times
  (release 2.0's placement: twice).
- The branch-edge diodes go beside the strips' east and west pins. They
  were placed above each strip, as for the two-row outline's pins, and
  gathered at the channels' mouths. Global route now reaches no overflow
  at its sixth iteration (48 before).
- The finish stage adds a row channel's missing supply strap. The grid
  had cut the middle channel's VDD strap to 2 um on the channel's edge,
  and sign-off read a VDD drop of 2.75% there (1.0% allowed).
- The ECO's late round buffers long nets of drivers that have no larger
  size. An `sg13g2_nand3_1` drove the configuration clock gate's enable
  471 um away, and flat timing missed setup there by 0.015 ns; the
  routed top now reads +0.090 ns in the flow and +0.200 ns at sign-off.

The floorplan sizes the die from
the top's cell area, and the loop filter grew, so release 2.1's die is
4,021.92 x 2,010.96 um against 4,014.24 x 2,007.18 um, and some pin rows
and straps move by up to 7.68 um (integration notes, sections 1, 5 and 6).

## Release 2.0

Version 2.0 is commit dfa2c1f. Its release run is `make signoff` in a
clean clone at that commit, with an empty build folder and HOME
(runs/release_2.0.rst). It started 2026-12-26T09:18:42Z, and `make
signoff` exited 0 after 6,347 s with no failed step.

- `acq_branch`: SIGNOFF PASS, 29 checks passed, record included.
- `stilt_acq`: SIGNOFF PASS, 30 checks passed, record and goals included,
  with the die at 8,057,302 um2 against at most 8,125,000 um2.
- Every project check passes: flat timing, IR across the levels, the
  floorplan check of both placed levels, scan shift, four-state, kit
  layer, port results on the routed netlists and the view load test.
- `signoff run --release` on both released layouts, in the release
  clone, gave SIGNOFF PASS at both levels.
- The testbench is equal to the locked copy (`signoff lock` in the working
  copy; the clean clone has no lock beside it).

Release 2.0 changes the die, the pin positions and the partition abstract
at the SoC boundary. The top's die is 4,014.24 x 2,007.18 um against
release 1.2's 4,218.72 x 2,109.24 um, every pin moves (`clk` and `rst_n`
from the west edge to the south edge), the keep-out is 501.79 um square,
and the branch is a strip of 2,895.36 x 483.84 um that obstructs every
layer up to TopMetal1. Ports, registers, cycle timing and port budgets are
those of release 1.2. The integration notes give the new pin rows,
supply straps and abstracts.

## Stacked outline

`OUTLINE=stacked`, the default, builds the floorplan of specification
section 8.1 in build/; `OUTLINE=two_row` builds release 1.2's layout in
build/two_row. The four branches are strips stacked from the south, a
35.04 um west column holds the sample pipe, and one east column holds the
band, the map column and the AXI strip. Three floorplan variants were
judged at global route (runs/stilt_acq_stacked.rst):

| variant | strip | top |
|---|---|---|
| 1, power stores face to face at the strip's east end | global route did not converge (7,656 overflow on a five-iteration route, at the power stores) | best 5,648, not converging |
| 2, power stores end to end along the strip's south edge | routes with no overflow and signs off | best 1,849, not converging |
| 3, map pairs' gap closed, band's upright layers derated less at global route | as variant 2 | no overflow |

The top's closure then took four causes, each found in the reports
(runs/stilt_acq_stacked.rst, sections 5 to 13; design review, section 7):

- The west column's sample registers missed port skew by 0.46 ns: the
  column has its own clock tree since commit b13b319.
- The routed clock arrived 0.27 ns (fast) and 0.49 ns (slow) later than
  the tree stage's estimate, unevenly, because the router put three
  quarters of it on Metal2 and Metal3; that explained 238 of 239 routed
  hold misses. Since commit d997075 the top's clock routes on Metal4 to
  TopMetal1 with the trunk at double spacing.
- Two Metal5 shorts over the map macros stayed through every pass of the
  router. Over the map column TopMetal1 is the only upright layer, and
  the global router counted none of its tracks as lost to the 2.2 um
  power straps, which cover no track centre, while the detailed router
  loses two or three beside each (22%). Since commit 3cf2e00 those tracks
  carry routing obstructions over the map column, and the first
  detailed-route pass reaches 0 violations at its sixth iteration. Three
  other fixes had failed first (a region reserve that acted on the whole
  die, a reroute in the ECO, and Metal5 straps at 48 um).
- Flat timing on the flow's extraction then missed setup by 0.109 ns on
  the `aclk` request through the register read mux, which the ECO had
  repaired only on the estimate. Since commit 269c87c the ECO sizes up
  drivers on paths under 0.05 ns of routed setup after its reroute.

## Release 1.2

Version 1.2 is commit a29ca1b, the two-row layout (runs/release_1.2.rst).
`acq_branch` gave SIGNOFF PASS and `stilt_acq` SIGNOFF OPEN, with only the
die area goal open (8,898,293 um2 against 8,125,000 um2) and the top's
utilization at 36.4% against 50%. Six two-row floorplans at the goal
outline did not reach a global route without overflow
(runs/stilt_acq_outline.rst, runs/stilt_acq_map_column.rst). Its picture
is runs/stilt_acq_route.png. `OUTLINE=two_row` still builds its dies. Its
sign-off would read the stacked figures of runs/signoff.csv and release
2.0's pending list, so its record and goals checks would fail; that was
not run.

## State

RTL freeze is declared at commit 6f924c2. A later RTL change needs a reason
from a report, a review or a failing test. Commits 2a184ef and ba0da08
change the top's RTL after freeze: the first for four failing cases of
release 2.0, the second for the tree stage's timing report of that RTL
(runs/release_2.1.rst).

Closed:
- The specification, interface, test plan, review table and integration
  notes (doc/).
- The reference model, the RTL at full size with all 16 SRAMs, the kit
  layer for IHP and sky130, and the 12-run testbench, which passes with
  coverage at both levels and with mutants at the top; the branch's
  control mutants are listed (below).
- Release 2.1's RTL, bench and abstract: the five faults of release 2.0
  (design review, section 8) are mended, each with a check that fails on
  release 2.0, and the interface gives the cycle outcomes it lacked.
- Constraints by mode and the flow from RTL to GDS and hand-off views at
  both levels, through `make`. Every repair stage loads both corners with
  sign-off's RC scale and 5% OCV. The top's clock wires take a model fitted
  to the extraction of a routed top, and keep it at global route. The tree
  stage buffers registers hung on trunk nets. Global route puts diodes
  beside the gates that input ports drive, beside every SRAM input and,
  at the top, at the branch edges. The route stage runs
  the ECO (flow/eco.tcl) in its own session, in the chain to GDS: it moves
  loads off hold cells on setup paths where hold allows, repairs, and runs
  a late round on the rerouted extraction that mends slew and capacitance
  and, on paths under 0.05 ns of setup, buffers long nets of drivers that
  have no larger size or else sizes up drivers, then repairs hold, with
  one more round while setup or hold stays under zero.
- Hand-off views of each level (`make views`): LEF, Liberty per corner,
  netlists with and without physical cells, SPEF per corner with every net
  annotated, SDC per mode and, for the top, the pin order with each port's
  clock and budget. `make load-views` loads the LEF and Liberty in a fresh
  session and times through the placed level.
- Release 2.0 (stacked outline): both levels are routed, streamed and
  signed off, SIGNOFF PASS at `acq_branch` and at `stilt_acq`, with the
  top's die inside the goal, and every project check passes
  (runs/release_2.0.rst).
- Release 2.1's release run (commit 6b134c3): every check of both levels
  passes but the branch's control mutants, open under their tool row, and
  the top's levels check, which reads that verdict; every project check
  passes, flat timing included (Release 2.1, above).
- Release 2.2's build (commit 6029436): the antenna fault of release 2.1
  is mended. Both levels read SIGNOFF PASS (the top on its second
  sign-off, after two endpoint counts were recorded again). Every project
  check passes but the GDS antenna check at the top (Open).
- `make gds-antenna`: the kit's antenna deck, made strict at run time in
  the build folder, on both levels' GDS with the macros' metal and gates.
  Its bad inputs (tests/cases/gds_antenna_bad, in CI) are four generated
  layouts, one of which the kit's own deck passes, three bad reports and
  a missing deck.
- Six two-row floorplans at the goal outline were built and judged at
  global route (runs/stilt_acq_outline.rst, runs/stilt_acq_map_column.rst).
  `make ... LEVEL=stilt_acq TOP_OUTLINE=goal` still builds the rearranged
  map column (channel B level with the spine); CI no longer checks it.
- CI (`.ci/run`): tests, sign-off of sources, bench, coverage and mutants,
  early sign-off of the constraints, the floorplan check of the placed
  branch and of the top's floorplan at both outlines (the check fails its
  bad case for either outline), and release 1.2's two-row dies.

Open (signoff/pending holds the branch's control mutants, as a tool row,
the top's GDS antenna miss and the two-row top's crossings):
- `make gds-antenna` fails at the top on two gates of the top's own nets:
  200.2 on a gate of `u_map.pair[19]_reg` and 200.1 on one of `_40406_`,
  against 200 on Metal4, in both layouts of the top in release 2.2. They
  fit the inputs' two-pin repeater nets `net7352` (D, 342.8 um of Metal4)
  and `net9023` (B1, 580.0 um), whose drivers the strict reading finds
  joined only above Metal4 (runs/release_2.2.rst, section 4). OpenROAD's antenna check passes
  them and its repair with a 30% margin added no diode, so the flow has
  no step that acts on them yet.
- Release 2.2 has no release run: its figures come from the development
  build (Release 2.2, above), and `signoff run --release` was not run.
- The branch's mutants check depends on the machine's load. It proves
  mutant 103 (`ps_wr_bank` without reset) equivalent only within a fixed
  limit; the proof that succeeded took 11.5 s of its 20 s of CPU. Release
  2.2's branch sign-off and local CI of commit 3cbbcfc proved it (14 of
  20 control mutants, SIGNOFF PASS, with a note that the row can go), as
  did one earlier sign-off and CI of a221a39; CI of 6b134c3 and release
  2.1's release run left it undecided (13 of 20, 14 needed), and the
  branch then read SIGNOFF OPEN. The row stays as a tool row, and the
  top's levels check is open whenever the branch's verdict is. The six
  other survivors change nothing at the top's ports: each passes every
  bench run, and simulation against the unmutated design, with stimulus
  aimed at each, told none of them apart there.
- The bench runs take 45 to 63 s together on a loaded machine; the
  mutants check advises 40 s, and notes it.
- The route stage's ECO legalizes 776 cells in release 2.2's build, the
  farthest moved 995.3 um; which cells moved was not traced there. In
  release 2.1's build it legalized 746, and eight moved 870 to 970 um:
  `sg13g2_buf_8` repeaters that design repair planned on four
  long repeater chains between the west column and the band, on straight
  lines over the branch strips. The legalizer puts each at the strip's
  nearest end (x 33 um or x 2,945 to 2,964 um), where the second repair
  round adds another beside it, so each of those chains carries two
  repeaters in one place. Routed timing and the electrical limits are met
  with them; the repair does not yet keep repeaters off the strips.
- `dmd_freq` is the mean of the NCO words only while no pll_b leaves the
  signed 32-bit range, that is, while the four NCO words stay within half
  the frequency range of each other (design review T2). After a branch has
  run a full lap away from the others it is off by a multiple of 2^30
  until the next hand-off; the NCO words are not affected.
- The bench's checks of release 2.1's faults do not repeat the failing
  cases word for word: the START cut uses the carrier's peak entry in the
  stop run, not rate 8 and group 3 of random samples; the drift is checked
  through `dmd_freq` against the model and the step rule at each update,
  not by an 88,000-cycle clean tone; the B+41 update uses LOOP_GAIN 0x81A,
  not 0x888. The step rule checks nothing where KF is 0, and is skipped
  where KP is above 2.
- Between the first `aclk` edge with `aresetn` low and the second, the
  ready outputs keep their value, as in release 2.0 (interface, section
  5.2); only the two response valids are cleared at once.
- The top's supply grid: TopMetal1 supply stubs in the row channels that
  overlap a TopMetal2 strap by less than a via get none (PDN-0110 in the
  grid stage's log). The finish stage's channel straps now give each
  channel both nets, and the top's worst drop is 0.213% (VDD) at sign-off.
- The flow's extraction reads paths more slowly than sign-off's own: the
  route stage's figures are +0.022 ns against sign-off's +0.347 ns in the
  branch and +0.090 against +0.200 ns at the top in release 2.1, and on
  the register read path of commit 3cf2e00 -0.109 against +0.043 ns. Flat
  timing, which reads the flow's SPEF views, passes at func/slow by
  0.022 ns, on a path inside `u_branch2`. Why the two extractions differ
  was not traced.
- The map's clock gates split per pair (review finding M3) were written
  and tried: the locked testbench passed, and at the goal they cut the
  corridor's load by about 150 nets, but at the routed outline the
  demodulator port registers then missed port skew (0.721 ns against
  0.5 ns), so the change is not in the design.
- The floorplan check's crossing counts fail their budgets on the placed
  two-row top (mouth 442 against 325, banks 1 to 3 at 436 to 537 against
  400), listed in signoff/pending. The stacked top's band (680 nets in
  release 2.0) is inside its budget of 961, which the specification
  (section 8.1) derives from the global router's capacity at the flow's
  reserves. At `OUTLINE=two_row` the top's crossings, die area and
  utilization (release 1.2's misses) print MISS and do not fail the
  floorplan check.
- Placement regions for the top's units are not used: the global placer
  counts every placement blockage against each region and diverges
  (GPL-0304), and with the blockages lifted the unit labels split
  pipelines at their registers (runs/stilt_acq_outline.rst).
- In release 1.1 the map's tree subtree clocked some capture registers
  up to 0.4 ns after the pipeline subtree's launch registers (the tree
  builder's delay buffers ahead of the tree gate, and leaf repeaters), so
  short paths between them need hold cells. The tree stage was not
  changed; the ECO moves loads off those cells on setup paths under its
  margin where hold allows.
- Sign-off setup fell from +0.262 ns in release 1.0 to +0.091 ns in
  release 1.1; which change cost it was not traced. The worst path of
  release 1.1 carried 1.33 ns of hold cells.
- The project's own IR estimate at a stated 70 mA read 0.968% (VDD) at the
  top in release 1.0. Its worst node lies under the aclk delay chain (24
  `sg13g2_buf_16` legalized together at the south edge beside the `aclk`
  pin), where the estimate's current, spread over cells by area, gathers.
  `make ir-levels` now follows the top's sign-off and adds the sign-off
  drops of both levels.
- The saturating map add cannot be reached at the ports and the 1,024-dwell
  decision does not fit the bench's time; the model's self-test covers the
  first and the bench checks only that DWELLS stores 1,024.

## Use

The test command is

    make test

which runs the reference model's self-test and the twelve testbench runs in
Verilator. Other targets:

| target | what it does |
|---|---|
| `make model` | regenerates the expected files in tests/cases/ from the reference model |
| `make synth LEVEL=acq_branch` | synthesis of one level (also `floorplan`, `grid`, `place`, `timing`, `abstract`, `picture`) |
| `make ref` | sky130 reference synthesis of the whole design |
| `make final views LEVEL=acq_branch` | one level to GDS and its hand-off views (also `cts`, `groute`, `route`) |
| `make eco LEVEL=stilt_acq` | detailed route and the ECO on the routed database, in one session (the same stage as `route`) |
| `make load-views LEVEL=acq_branch` | the level's LEF and Liberty loaded in a fresh session and timed through |
| `make checks` | the project's own checks (four-state simulation, kit layer, scan shift, port results) |
| `make flat-timing ir-levels` | flat timing across the levels and IR drop added across them |
| `make gds-antenna` | antenna ratios of both levels' GDS, with the metal and gates inside their macros, by the kit's antenna deck read strictly (scripts/gds_antenna.sh; the top takes about 20 minutes at 4 threads) |
| `make signoff` | every level from a clean checkout to GDS and views (in build/LEVEL/views), the sign-off of each, the project's own checks, the view load test and the GDS antenna check, then IR drop across the levels; after the branch's flow every step runs even where an earlier one failed, and the target ends with the list of failed steps and exits non-zero if there is one |
| `make signoff-fast` | `signoff run` of sources, bench, coverage and mutants at both levels |
| `OUTLINE=two_row` | on any flow or sign-off target, release 1.2's two-row outline in build/two_row (sign-off reports in build/signoff/two_row_NAME, the project's checks' work in build/two_row/checks and build/two_row/postroute); the default is `stacked`, the outline at the goal |

Tools: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and
OpenSTA, KLayout, Python 3 with NumPy, the IHP SG13G2 and sky130 kits under
`$PDK_ROOT`, and the sign-off command `signoff`, which the project needs: it
is the project's sign-off, configured in signoff/. `.ci/run` is the CI
entry point.

## Documents

| document | content |
|---|---|
| doc/spec.rst | the specification: function, arithmetic, schedule, memories, floorplan, clocks, sizes |
| doc/interface.rst | ports, registers, cycle timing, resets |
| doc/testplan.rst | testbench stimulus, runs and expected files |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/integration.rst | notes for the SoC integrator |
| runs/ | run table and records |

# Stilt-ACQ

Stilt-ACQ is the acquisition and carrier-tracking engine of a four-branch
troposcatter modem, built on IHP SG13G2 at 115.2 MHz. Four copies of the
hardened partition `acq_branch` (NCO derotator, pilot wipe-off and
pre-integration, 256-point FFT, 16 stored power spectra, Doppler-rate sweep)
feed the top `stilt_acq`, which adds their partial sums into a map of 4,096
hypotheses, picks and checks the peak, and hands off to frequency- and
phase-lock loops that steer all four NCOs. Control and map readout use
AXI4-Lite. The design holds 16 SRAM macros.

![stilt_acq routed](runs/stilt_acq_route.png)

## Results

The table gives the specification's targets against the measured results.
Every figure is from the release run of version 1.2: `make signoff` in a
clean clone at commit a29ca1b (runs/release_1.2.rst). The sign-off figures
are `signoff run`'s, the flow figures the route stage's own reports, and
the project's checks ran inside `make signoff`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.680 ns at the slow corner with 5% OCV and 0.3 ns uncertainty | branch: setup +0.285 ns, hold +0.082 ns; top: setup +0.229 ns, hold +0.085 ns | sign-off of each level, release run |
| flow against sign-off | the flow's routed figure close to sign-off's | branch +0.246 / +0.053 ns against +0.285 / +0.082 ns; top +0.122 / +0.056 ns against +0.229 / +0.085 ns | route stage reports, release run |
| sweep throughput | sweep_cycles * lanes <= 65,536 | 32,768 * 2 = 65,536 | bench, workload run |
| sweep lanes | 2, 4 or 8, nearest the planned size | 2 | runs/first_synthesis.rst |
| size | at most 32,000 cells per branch and 28,000 at the top (the plan as corrected after the first synthesis at `SWEEP_LANES` = 2, held by the locked limits) | 20,612 branch, 21,223 top, 103,671 in all (logic cells) | sign-off size checks, release run |
| tracking round trip | at most 10 cycles | 5 cycles at every phase of `smp_valid` | bench, track run |
| branch outline | 52% utilization, die at most 1,420,000 um2 | 1,530.72 x 926.10 um (1,417,600 um2), 53.1% placed | floorplan check |
| top outline | 2:1, 50% of the area left to the top, die at most 8,125,000 um2 | 4,218.72 x 2,109.24 um (8,898,293 um2), 36.4%; six two-row floorplans at the goal did not route (best 1,613 overflow with the tried per-pair map gates, 10,536 on the released RTL); the stacked outline's 4,014.24 x 2,007.18 um (8,057,302 um2, 49.2%) routes but does not sign off yet (section "Stacked outline") | runs/stilt_acq_outline.rst, runs/stilt_acq_map_column.rst, runs/stilt_acq_stacked.rst |
| crossings | at most about 325 nets across the spine and 400 across the corridor | release run (worst lines): 510 and 780. Counted at the spine's mouth and the corridor at each map macro's mid-height (place stage report of the current scripts, routed outline): 426 and 330, 489, 524, 426; goal, rearranged map column: 451 and 230, 520, 594, 63 | place stage report |
| keep-out | no cells, no routing below TopMetal1 | no cells; Metal1 to Metal5 obstructed | floorplan check |
| branch channels | at most 40 um | 39.84 um | floorplan check |
| static IR drop | 2.5% per rail (1.5% branch, 1.0% top) | branch 0.073% (VDD), top 0.151% (VDD) at sign-off; added by make ir-levels from both sign-offs 0.224% (VDD) and 0.174% (VSS) | sign-off of each level, make ir-levels, release run |
| flat timing | every level's netlist and SPEF, all corners and modes | passes at every corner and mode: setup +0.122 ns (slow, func), hold +0.041 ns (fast); every net annotated | make flat-timing, release run |
| timing models | the branch's Liberty views against flat timing | setup error -0.160 to +0.425 ns (slow), -0.099 to +0.272 ns (typ), -0.060 to +0.178 ns (fast) in func over the 20 worst setup paths across the branch edge, hold -0.065 to +0.242 ns (slow) | make flat-timing, release run |
| clock slew | 150 ps at the typical corner | met at both levels; top worst 56.7 ps | sign-off of each level, release run |
| port skew | registers on port paths within 0.5 ns of the mean | met at both levels; top worst 0.343 ns at `u_map.s3[120]` (slow corner) | sign-off of each level, release run |
| electrical | Liberty's slew, capacitance and fanout limits | met at both levels; top worst slew 0.515 ns against 0.595 ns at a map macro's `A_DIN` | sign-off of each level, release run |
| DRC, LVS | clean | clean at both levels | sign-off of each level, release run |
| antenna | signoff's antenna check | clean at both levels; a stricter reading of the kit's deck, run by hand as an analysis, marks nothing in the branch (six gates in release 1.1) | sign-off of each level, release run; runs/acq_branch_route.rst |
| power | at the sustained workload | top 73.82 mW (branch 14.24 mW each), typical corner | sign-off, release run |
| port results | IHP netlists equal the sky130 reference on the workload | equal: 1,755 `dmd_*` changes and 4,096 map reads, 0 differences, on the routed IHP netlists of both levels | make port-results, release run |
| scan | every chain shifts | 8 chains per branch and 40 at the top shift their full length | make scan-shift, release run |
| four-state, kit layer | no unknown control output after reset; only the kit layer differs between the builds | pass | make four-state kit-layer-diff, release run |
| views | every view loads in a fresh session and times | every view built, its SPEF fully annotated at three corners, and loaded and timed at three corners at both levels | make views load-views, release run |
| mutants | 26 of 30, 14 of 20 | both levels pass | sign-off, release run |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off, release run |

## Stacked outline

The stacked outline is the default of every flow and sign-off target;
`OUTLINE=two_row` builds release 1.2's
layout in build/two_row. The four branches are strips of 2,895.36 x
483.84 um stacked from the south, a 35.04 um west column holds the sample
pipe, and one east column holds the band, the map column and the AXI
strip (specification, section 8.1). The top's die is 4,014.24 x 2,007.18
um (8,057,302 um2, 49.2% of the area left to the top at the floorplan),
inside the goal. Three floorplan variants were built and judged at global
route (runs/stilt_acq_stacked.rst):

| variant | strip | top |
|---|---|---|
| 1, power stores face to face at the strip's east end | global route did not converge (7,656 overflow on a five-iteration route, at the power stores) | best 5,648, not converging |
| 2, power stores end to end along the strip's south edge | routes with no overflow and signs off | best 1,849, not converging |
| 3, map pairs' gap closed, band's upright layers derated less at global route | as variant 2 | no overflow; routed with 0 DRC |

The top's closure then took three causes, each found in the reports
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
  carry routing obstructions over the map column. Three other fixes had
  failed first (a region reserve that acted on the whole die, a reroute in
  the ECO, and Metal5 straps at 48 um).

On the development build of commit 3cf2e00 the top's detailed route
reached 0 violations at the sixth iteration, and every sign-off check of
the top passed, but flat timing on the flow's extraction missed setup by
0.109 ns on the `aclk` request through the register read mux, which the
ECO had repaired only on the estimate. Since commit 269c87c the ECO sizes
up drivers on paths under 0.05 ns of routed setup after its reroute. On
that build the top gives SIGNOFF PASS (setup +0.220 ns, hold +0.106 ns,
port skew 0.260 ns against 0.5, die 8,057,302 um2), flat timing passes
at func/slow and func/fast (+0.022 ns), and the strip gives SIGNOFF PASS
(setup +0.347 ns, hold +0.075 ns). runs/signoff.csv holds both stacked
levels' figures, written by `signoff run --record` on those builds.

Release 2.0 is made by a release run of `make signoff` in a clean clone;
until its record is in runs/, release 1.2 stays the layout of record.

## Release 1.2

Version 1.2 is commit a29ca1b. Its release run is `make signoff` in a
clean clone at that commit (runs/release_1.2.rst). `acq_branch` gave
SIGNOFF PASS and `stilt_acq` SIGNOFF OPEN, with 29 checks passed and only
the die area goal open. `make signoff` exited 0 after 5,204 s: every
project check ran and passed.

- `acq_branch` signs off: SIGNOFF PASS.
- `stilt_acq` does not, so the design is not signed off. Its one open
  sign-off item is the die area, 8,898,293 um2 against 8,125,000 um2,
  listed in signoff/pending after three floorplans at the goal outline
  failed to route.
- The project's own row in signoff/pending: the top's utilization (36.4%
  against 50%), which follows from the same outline.
- Every project check passes, flat timing included.

Release 1.1 (commit 435aeb1, runs/release_1.1.rst) failed flat timing by
0.061 ns of setup, on a path that carried two hold cells placed for short
paths that shared its nets. In release 1.2 the ECO moves loads off hold
cells on setup paths wherever their hold stays met, and global route puts
diodes at the SRAM inputs on long nets (runs/stilt_acq_signoff.rst,
section 8).

## State

RTL freeze is declared at commit 6f924c2. A later RTL change needs a reason
from a report, a review or a failing test.

Closed:
- The specification, interface, test plan, review table and integration
  notes (doc/).
- The reference model, the RTL at full size with all 16 SRAMs, the kit
  layer for IHP and sky130, and the 12-run testbench, which passes with
  mutants and coverage at both levels.
- Constraints by mode and the flow from RTL to GDS and hand-off views at
  both levels, through `make`. Every repair stage loads both corners with
  sign-off's RC scale and 5% OCV. The top's clock wires take a model fitted
  to the extraction of a routed top, and keep it at global route. The tree
  stage buffers registers hung on trunk nets. Global route puts diodes at
  the branch edges and at SRAM inputs on long nets. The route stage runs
  the ECO (flow/eco.tcl) in its own session, in the chain to GDS: it moves
  loads off hold cells on setup paths where hold allows, repairs, and runs
  a second electrical round on the rerouted extraction.
- Hand-off views of each level (`make views`): LEF, Liberty per corner,
  netlists with and without physical cells, SPEF per corner with every net
  annotated, SDC per mode and, for the top, the pin order with each port's
  clock and budget. `make load-views` loads the LEF and Liberty in a fresh
  session and times through the placed level.
- `acq_branch` is routed, streamed and signed off: SIGNOFF PASS.
- `stilt_acq` meets setup, hold, clocks, electrical, antenna, port skew,
  DRC, LVS, IR drop and power at sign-off.
- Flat timing across the levels passes at every corner and mode.
- The antenna concern of a stricter reading of the kit's deck (gates in
  the branch's FFT macro behind address nets of 318 to 370 um, ratios up
  to 264 against 200 in release 1.1) is fixed in the layout: SRAM inputs on
  nets over 150 um get a diode beside the pin, and the same reading of the
  new branch marks nothing. It was run by hand as an analysis; the project
  keeps no check of its own for it (runs/acq_branch_route.rst, section 8).
- Six two-row floorplans at the goal outline were built and judged at
  global route (runs/stilt_acq_outline.rst, runs/stilt_acq_map_column.rst).
  `make ... LEVEL=stilt_acq TOP_OUTLINE=goal` still builds the rearranged
  map column (channel B level with the spine); CI no longer checks it.
- The stacked outline (section "Stacked outline" above): both levels'
  floorplans, the strip's placement and the stacked top's floorplan pass
  the floorplan check in CI, and the check fails its bad case for either
  outline.
- CI (`.ci/run`): tests, sign-off of sources, bench, coverage and mutants,
  early sign-off of the constraints, the floorplan check of the placed
  branch and of the top's floorplan at both outlines, and release 1.2's
  two-row dies.

Open (signoff/pending):
- Release 2.0, the stacked layout, has not been made yet: its release run
  of `make signoff` in a clean clone is the next step (section "Stacked
  outline"). Until its record lands, release 1.2 stays the layout of
  record, and release 1.2's top is not signed off: its die area
  (8,898,293 um2) misses the goal of 8,125,000 um2 and its utilization is
  36.4% against 50%. Six two-row floorplans at the goal did not reach a
  global route without overflow (runs/stilt_acq_outline.rst,
  runs/stilt_acq_map_column.rst); the stacked outline is the answer to
  that.
- The map's clock gates split per pair (review finding M3) were written
  and tried: the locked testbench passed, and at the goal they cut the
  corridor's load by about 150 nets, but at the routed outline the
  demodulator port registers then missed port skew (0.721 ns against
  0.5 ns), so the change is not in the design.
- The floorplan check's crossing counts fail their budgets on the placed
  two-row top (mouth 442 against 325, banks 1 to 3 at 436 to 537 against
  400). The stacked top's band (678 to 713 nets) is inside its budget of
  961, which the specification (section 8.1) derives from the global
  router's capacity at the flow's reserves. `make signoff` runs the check
  on both placed levels at either outline; at `OUTLINE=two_row` the top's
  crossings (signoff/pending), die area and utilization (release 1.2's
  misses) print MISS and do not fail it.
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
| `make signoff` | every level from a clean checkout to GDS and views (in build/LEVEL/views), the sign-off of each, the project's own checks and the view load test, then IR drop across the levels; after the branch's flow every step runs even where an earlier one failed, and the target ends with the list of failed steps and exits non-zero if there is one |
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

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
Sign-off figures are from `signoff run signoff/NAME.toml --record`
(runs/signoff.csv) on commit fdbffbe: `acq_branch` rebuilt with repair on
both corners and its route-session ECO, and `stilt_acq` routed on that
branch with the same flow (runs/stilt_acq_signoff.rst, section 5). The
project's own checks ran with `make checks flat-timing ir-levels` on the
same layouts.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.680 ns at the slow corner with 5% OCV and 0.3 ns uncertainty | branch: setup +0.335 ns, hold +0.076 ns; top: setup -0.310 ns (3 endpoints), hold +0.059 ns | sign-off of each level, fdbffbe |
| flow against sign-off | the flow's routed figure close to sign-off's | branch +0.297 / +0.051 ns against +0.335 / +0.076 ns; top -0.528 / -0.001 ns against -0.310 / +0.059 ns | route stage reports, fdbffbe |
| sweep throughput | sweep_cycles * lanes <= 65,536 | 32,768 * 2 = 65,536 | bench, workload run |
| sweep lanes | 2, 4 or 8, nearest the planned size | 2 | runs/first_synthesis.rst |
| size | at most 32,000 cells per branch and 28,000 at the top (the plan as corrected after the first synthesis at `SWEEP_LANES` = 2, held by the locked limits) | 20,612 branch, 21,223 top, 103,671 in all (logic cells) | sign-off size checks, fdbffbe |
| tracking round trip | at most 10 cycles | 5 cycles at every phase of `smp_valid` | bench, track run |
| branch outline | 52% utilization, die at most 1,420,000 um2 | 1,530.72 x 926.10 um (1,417,600 um2), 53.1% placed | floorplan check, fdbffbe |
| top outline | 2:1, 50% of the area left to the top, die at most 8,125,000 um2 | 4,218.72 x 2,109.24 um (8,898,293 um2), 36.4%; two floorplans at the goal did not route | runs/stilt_acq_outline.rst |
| crossings | at most about 325 nets across the spine and 400 across the corridor | 529 and 800 on the routed top | floorplan check, fdbffbe |
| keep-out | no cells, no routing below TopMetal1 | no cells; Metal1 to Metal5 obstructed | floorplan check |
| branch channels | at most 40 um | 39.84 um | floorplan check |
| static IR drop | 2.5% per rail (1.5% branch, 1.0% top) | branch 0.073% (VDD), top 0.149% (VSS), added 0.159% (VDD) and 0.202% (VSS) | sign-off of each level, make ir-levels, fdbffbe |
| flat timing | every level's netlist and SPEF, all corners and modes | fails only in func at the slow corner: setup -0.528 ns inside the top (flow extraction); hold +0.030 ns or more; every net annotated | make flat-timing, fdbffbe |
| timing models | the branch's Liberty views against flat timing | error -0.199 to +0.305 ns (slow), -0.120 to +0.184 ns (typ), -0.086 to +0.115 ns (fast) in func over the 40 worst paths across the branch edge | make flat-timing, fdbffbe |
| clock slew | 150 ps at the typical corner | branch met; top 363.5 ps at u_map.pair[37] (9 pins) | sign-off of each level, fdbffbe |
| port skew | registers on port paths within 0.5 ns of the mean | branch met; top 0.603 ns at u_map.s1[118] (2 of 223) | sign-off of each level, fdbffbe |
| DRC, LVS | clean | clean at both levels | sign-off of each level, fdbffbe |
| antenna | signoff's antenna check | branch clean; top one net over (ratio 315.5 against 200) | sign-off of each level, fdbffbe |
| power | at the sustained workload | top 73.56 mW (branch 14.25 mW each), typical corner | sign-off, fdbffbe |
| port results | IHP netlists equal the sky130 reference on the workload | equal: 1,755 `dmd_*` changes and 4,096 map reads, 0 differences, on the routed IHP netlists of both levels | make port-results, fdbffbe |
| scan | every chain shifts | 8 chains per branch and 40 at the top shift their full length | make scan-shift, fdbffbe |
| four-state, kit layer | no unknown control output after reset; only the kit layer differs between the builds | pass | make four-state kit-layer-diff |
| views | every view loads in a fresh session and times | LEF and Liberty of both levels load and time at all three corners | make load-views, fdbffbe |
| mutants | 26 of 30, 14 of 20 | both levels pass | sign-off, fdbffbe |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off, fdbffbe |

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
  sign-off's RC scale and 5% OCV, and the route stage runs the ECO
  (flow/eco.tcl) in its own session, in the chain to GDS.
- Hand-off views of each level (`make views`): LEF, Liberty per corner,
  netlists with and without physical cells, SPEF per corner with every net
  annotated, SDC per mode and, for the top, the pin order with each port's
  clock and budget. `make load-views` loads the LEF and Liberty in a fresh
  session and times through the placed level.
- `acq_branch` is routed, streamed and signed off: SIGNOFF PASS.
- CI (`.ci/run`): tests, sign-off of sources, bench, coverage and mutants,
  early sign-off of the constraints, and the floorplan check of the placed
  branch and of the top's floorplan.

Open (signoff/pending):
- `stilt_acq` is not signed off, so the design is not signed off. Its
  whole sign-off run with the misses listed gives SIGNOFF OPEN (25 passed;
  open: antenna, slack, clocks, electrical, goals): setup -0.310 ns, slew and capacitance on repeaters that
  the ECO added, one antenna net on a rerouted net, clock slew 363.5 ps and
  port skew 0.603 ns. The ECO repaired without estimates for its new wires
  (runs/stilt_acq_signoff.rst, section 5).
- The die area misses its goal (8,898,293 um2 against 8,125,000 um2), and
  the top's utilization is 36.4% against 50%. Two floorplans at the goal
  did not reach a global route without overflow, with 771 nets across the
  spine and 936 across the corridor (runs/stilt_acq_outline.rst). A third
  was not tried.
- Placement regions for the top's units could not be used: the global
  placer diverges with them (GPL-0304).
- Flat timing fails in func at the slow corner on the top's own setup
  path (-0.528 ns on the flow's extraction); every other mode and corner
  passes.
- Weakness found by analysis: a stricter reading of the kit's antenna deck,
  which gives no credit to a diode that only a higher layer joins, found
  gates inside `acq_branch` with ratios up to 257 against 200 (eight gate
  areas near x 1,295 to 1,318 um, y 153 to 164 um of the branch, Metal3 and
  up). signoff's antenna check and the kit's deck pass them. The project
  keeps no check of its own for this; protecting those gates in the branch
  flow is open work.
- The saturating map add cannot be reached at the ports and the 1,024-dwell
  decision does not fit the bench's time; the model's self-test covers the
  first and the bench checks only that DWELLS stores 1,024.
- Release 1.0 (a `make signoff` run from a clean checkout of a release
  commit) has not been made.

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
| `make signoff` | every level from a clean checkout to GDS and views (in build/LEVEL/views), the sign-off of each, then the project's own checks and the view load test |
| `make signoff-fast` | `signoff run` of sources, bench, coverage and mutants at both levels |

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

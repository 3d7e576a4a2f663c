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
(runs/signoff.csv): `acq_branch` on commit 021b77e, where it was rebuilt
from RTL to GDS and gave the same layout and figures as before, and
`stilt_acq` on commit 7988db8 with the first routed layout of the top
(runs/stilt_acq_signoff.rst). Bench figures are from `signoff run --only
lock,design,bench,coverage,mutants` on commit 6f924c2, the project's own
checks from `make checks` on the same layouts.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.680 ns at the slow corner with 5% OCV and 0.3 ns uncertainty | branch: setup +0.209 ns, hold +0.011 ns; top: setup -0.272 ns (5 endpoints), hold -0.174 ns (13 endpoints at the map macros) | sign-off of each level |
| placed timing | no worse than -0.434 ns at both levels | branch +0.026 ns, top +0.273 ns (ideal clocks) | runs/placement.rst |
| sweep throughput | sweep_cycles * lanes <= 65,536 | 32,768 * 2 = 65,536 | bench, workload run |
| sweep lanes | 2, 4 or 8, nearest the planned size | 2 | runs/first_synthesis.rst |
| size | at most 32,000 cells per branch and 28,000 at the top (the plan as corrected after the first synthesis at `SWEEP_LANES` = 2, held by the locked limits) | 20,612 branch, 21,223 top, 103,671 in all (logic cells) | sign-off size checks |
| tracking round trip | at most 10 cycles | 5 cycles at every phase of `smp_valid` | bench, track run |
| branch outline | 52% utilization | 1,530.72 x 926.10 um, 51.9% at the floorplan (56.4% routed) | branch sign-off |
| top outline | 2:1, 50% of the area left to the top | 4,218.72 x 2,109.24 um (2:1), 36.4% | runs/placement.rst |
| keep-out | no cells, no routing below TopMetal1 | no cells; Metal1 to Metal5 obstructed | floorplan check |
| branch channels | at most 40 um | 39.84 um | floorplan check |
| static IR drop | 2.5% per rail (1.5% branch, 1.0% top) | branch 0.07%, top 0.12% (VSS) and 0.11% (VDD), added 0.19% (VSS) and 0.17% (VDD) | sign-off of each level, make ir-levels |
| clock slew | 150 ps at the typical corner | branch 50.9 ps; top 707.8 ps on one map clock wire (9 pins) | sign-off of each level |
| flat timing | every level's netlist and SPEF, all corners and modes | fails: func slow setup -0.439 ns, hold -0.227 ns; 11,726 branch drivers unannotated, so not a result yet | make flat-timing |
| port results | IHP netlist equals the sky130 reference on the workload | equal, on the routed IHP netlists of both levels | make port-results |
| scan | every chain shifts | 8 chains per branch and 40 at the top shift their full length | make scan-shift |
| DRC, LVS | clean | clean at both levels | sign-off of each level |
| mutants | 26 of 30, 14 of 20 | top 27 and 19, branch 26 and 14 | sign-off, --only mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off, --only coverage |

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
  both levels, through `make`; CI.
- `acq_branch` is routed, streamed and signed off: SIGNOFF PASS.
- `stilt_acq` is routed (0 DRC, 0 antenna violations) and streamed, with
  its views and pin order, and its whole sign-off run gives SIGNOFF OPEN
  with the misses below in signoff/pending. DRC, LVS,
  equivalence, crossings, IR, power and levels pass.
- The project's own checks on the routed layouts: four-state simulation,
  kit layer, scan shift and port results pass.

Open (signoff/pending):
- `stilt_acq` is not signed off, so the design is not signed off. Its
  sign-off misses setup by 0.272 ns, hold by 0.174 ns at the map macros'
  data inputs and 0.068 ns from `aresetn` in shift, the macros' input
  slew (1.021 ns against 0.595 ns), one capacitance limit, the clock slew
  of one 900 um map clock wire (707.8 ps) and one port register's skew
  (0.513 ns against 0.5 ns). The routed-database ECO in flow/eco.tcl
  repairs them on extracted wires, but routing its changes back did not
  converge (runs/stilt_acq_signoff.rst), so it is not in the chain to GDS.
- The top's utilization is 36.4% of the area left to it against the 50%
  target, because the die width is set by the branches, the row channel,
  a 300 um routing corridor and the map column.
- Flat timing across the levels fails (setup -0.439 ns, hold -0.227 ns at
  the slow corner) and cannot yet be trusted, because the branch's SPEF
  leaves 11,726 drivers inside the branches without parasitics.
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
| `make eco LEVEL=stilt_acq` | the top's timing and slew ECO on its routed database (not converging yet) |
| `make checks` | the project's own checks (four-state simulation, kit layer, scan shift, port results) |
| `make flat-timing ir-levels` | flat timing across the levels and IR drop added across them |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of each, then the project's own checks |
| `make signoff-fast` | `signoff run` of sources, bench and mutants at both levels |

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

# Stilt-ACQ

Stilt-ACQ is the acquisition and carrier-tracking engine of a four-branch
troposcatter modem, built on IHP SG13G2 at 115.2 MHz. Four copies of the
hardened partition `acq_branch` (NCO derotator, pilot wipe-off and
pre-integration, 256-point FFT, 16 stored power spectra, Doppler-rate sweep)
feed the top `stilt_acq`, which adds their partial sums into a map of 4,096
hypotheses, picks and checks the peak, and hands off to frequency- and
phase-lock loops that steer all four NCOs. Control and map readout use
AXI4-Lite. The design holds 16 SRAM macros.

![stilt_acq placed](runs/stilt_acq_place.png)

## Results

The table gives the specification's targets against the measured results.
Sign-off figures of `acq_branch` are from `signoff run
signoff/acq_branch.toml --record` on commit 882ec08 (runs/signoff.csv);
placement figures from `make place` on the same RTL (runs/placement.rst);
bench figures from `signoff run --only lock,design,bench,coverage,mutants`
on commit 6f924c2.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.680 ns at the slow corner with 5% OCV and 0.3 ns uncertainty | branch: setup +0.209 ns, hold +0.011 ns (all corners, both modes) | branch sign-off |
| placed timing | no worse than -0.434 ns at both levels | branch +0.026 ns, top +0.273 ns (ideal clocks) | runs/placement.rst |
| sweep throughput | sweep_cycles * lanes <= 65,536 | 32,768 * 2 = 65,536 | bench, workload run |
| sweep lanes | 2, 4 or 8, nearest the planned size | 2 | runs/first_synthesis.rst |
| size | 16,000 cells per branch, 14,000 top, about 78,000 placed | 20,612 branch, 21,277 top, 103,725 in all (logic cells) | branch sign-off, first synthesis |
| tracking round trip | at most 10 cycles | 5 cycles at every phase of `smp_valid` | bench, track run |
| branch outline | 52% utilization | 1,530.72 x 926.10 um, 51.9% at the floorplan (56.4% routed) | branch sign-off |
| top outline | 2:1, 50% of the area left to the top | 4,218.72 x 2,109.24 um (2:1), 36.4% | runs/placement.rst |
| keep-out | no cells, no routing below TopMetal1 | no cells; Metal1 to Metal5 obstructed | floorplan check |
| branch channels | at most 40 um | 39.84 um | floorplan check |
| static IR drop | 2.5% per rail (1.5% branch, 1.0% top) | branch 0.07%; top not measured | branch sign-off |
| clock slew | 150 ps at the typical corner | branch 50.9 ps | branch sign-off |
| port results | IHP netlist equals the sky130 reference on the workload | equal, on the synthesized IHP netlists | scripts/port_results.sh |
| DRC, LVS | clean | branch clean; top not built | branch sign-off |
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
- Constraints by mode and the flow through placement at both levels; CI.
- `acq_branch` is routed, streamed and signed off: SIGNOFF PASS.

Open:
- `stilt_acq` is not signed off. With the map read paths kept in their
  channels its global route reaches zero overflow and detailed route zero
  DRC and antenna violations, but only in a scratch run of the flow's
  scripts (runs/stilt_acq_route.rst); setup at global route is -0.110 ns,
  and timing after routing, fill, GDS, views and the top's sign-off run
  were not run. The design as a whole is therefore not signed off.
- The top's utilization is 36.4% of the area left to it against the 50%
  target, because the die width is set by the branches, the row channel,
  a 300 um routing corridor and the map column.
- The design is about a third over the planned size (runs/first_synthesis.rst).
- The saturating map add cannot be reached at the ports and the 1,024-dwell
  decision does not fit the bench's time; the model's self-test covers the
  first and the bench checks only that DWELLS stores 1,024.
- The port-result comparison and the scan shift simulation ran on
  synthesized and placed netlists; the routed top netlist does not exist.

## Use

The test command is

    make test

which runs the reference model's self-test and the eleven testbench runs in
Verilator. Other targets:

| target | what it does |
|---|---|
| `make model` | regenerates the expected files in tests/cases/ from the reference model |
| `make synth LEVEL=acq_branch` | synthesis of one level (also `floorplan`, `grid`, `place`, `timing`, `abstract`, `picture`) |
| `make ref` | sky130 reference synthesis of the whole design |
| `make checks` | the project's own checks (four-state simulation, kit layer, scan shift, port results) |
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

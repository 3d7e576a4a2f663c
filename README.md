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

RESULTS_TABLE

## State

STATE_TEXT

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

# ===========================================================================
# checks.mk  The project's own sign-off scripts
# ===========================================================================

CHECK_THREADS ?= 4

.PHONY: checks four-state kit-layer-diff scan-shift port-results checks-cases

checks: four-state kit-layer-diff scan-shift port-results

four-state:
	scripts/four_state.sh

kit-layer-diff:
	scripts/kit_layer_diff.sh

scan-shift:
	CHECK_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh

# The sky130 reference netlist is built first, so that a clean checkout
# compares against it
port-results: ref
	CHECK_THREADS=$(CHECK_THREADS) scripts/port_results.sh

# Each script fails once on its bad input
checks-cases:
	tests/cases/four_state_bad/run.sh
	tests/cases/kit_layer_bad/run.sh
	tests/cases/scan_shift_bad/run.sh
	tests/cases/port_results_bad/run.sh

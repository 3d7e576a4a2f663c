# ===========================================================================
# checks.mk  The project's own sign-off scripts
# ===========================================================================

CHECK_THREADS ?= 4

.PHONY: checks four-state kit-layer-diff scan-shift port-results checks-cases

checks: four-state kit-layer-diff scan-shift port-results

four-state:
	BUILD_ROOT=$(BUILD_ROOT) scripts/four_state.sh

kit-layer-diff:
	BUILD_ROOT=$(BUILD_ROOT) scripts/kit_layer_diff.sh

scan-shift:
	BUILD_ROOT=$(BUILD_ROOT) CHECK_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh

# The sky130 reference netlist is built first, so that a clean checkout
# compares against it
port-results: ref
	BUILD_ROOT=$(BUILD_ROOT) CHECK_THREADS=$(CHECK_THREADS) scripts/port_results.sh

# Each script fails once on its bad input
checks-cases:
	BUILD_ROOT=$(BUILD_ROOT) tests/cases/four_state_bad/run.sh
	BUILD_ROOT=$(BUILD_ROOT) tests/cases/kit_layer_bad/run.sh
	BUILD_ROOT=$(BUILD_ROOT) tests/cases/scan_shift_bad/run.sh
	BUILD_ROOT=$(BUILD_ROOT) tests/cases/port_results_bad/run.sh
	tests/cases/abstract_keep_out_bad/run.sh

# ===========================================================================
# Makefile  Stilt-ACQ model, tests, flow and sign-off
# ===========================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8

.PHONY: all model model-test bench test early signoff-fast ci clean-build

all: test

# ---------------------------------------------------------------------------
# Reference model and generated test cases
# ---------------------------------------------------------------------------

model:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

bench:
	tb/run_bench.sh

test: model-test bench

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

-include flow/flow.mk
-include flow/route.mk
-include scripts/checks.mk
-include scripts/postroute.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

signoff-fast:

	signoff run signoff/acq_branch.toml --only lock,design,bench,mutants --out build/signoff/acq_branch.fast
	signoff run signoff/stilt_acq.toml --only lock,design,bench,mutants --out build/signoff/stilt_acq.fast

clean-build:
	rm -rf build/*

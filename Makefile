# ===========================================================================
# Makefile  Stilt-ACQ model, tests, flow and sign-off
# ===========================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8

.PHONY: all model model-test bench test signoff signoff-fast clean-build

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

# Every level from RTL to GDS, the whole sign-off of each, then the
# project's own checks, which all run even when one fails. A failure stops
# the target, so it is the next work.
signoff:
	$(MAKE) final views LEVEL=acq_branch FLOW_THREADS=$(THREADS)
	signoff run signoff/acq_branch.toml -j $(THREADS)
	$(MAKE) final views LEVEL=stilt_acq FLOW_THREADS=$(THREADS)
	signoff run signoff/stilt_acq.toml -j $(THREADS)
	$(MAKE) -k checks flat-timing ir-levels
	$(MAKE) load-views LEVEL=acq_branch
	$(MAKE) load-views LEVEL=stilt_acq

signoff-fast:
	signoff run signoff/acq_branch.toml --only lock,design,bench,coverage,mutants --out build/signoff/acq_branch.fast
	signoff run signoff/stilt_acq.toml -D branch_views=build/acq_branch/abstract --only lock,design,bench,coverage,mutants --out build/signoff/stilt_acq.fast

clean-build:
	rm -rf build/*

# ===========================================================================
# Makefile  Stilt-ACQ model, tests, flow and sign-off
# ===========================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8

.PHONY: all model model-test bench test signoff signoff-branch flow-top signoff-top project-checks floorplan-checks signoff-fast clean-build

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

# Every level from RTL to GDS, the whole sign-off of each and the project's
# own checks, which all run even when one fails. A failure stops the
# target, so it is the next work. The branch's sign-off runs beside the
# top's flow, which needs only the branch's views (the flow's 8 threads and
# BRANCH_JOBS checks fill the 15 cores of the project's machine), and the
# project's checks run beside the top's sign-off.
BRANCH_JOBS ?= 7

# The project's checks read the default outline's build folder, so they run
# with the two-row outline only. The stacked outline's sign-off reports go
# to build/signoff/stacked_NAME.
default_outline := $(filter two_row,$(OUTLINE))
signoff_out = $(if $(default_outline),,--out build/signoff/$(OUTLINE)_$(1))

signoff:
	$(MAKE) final views LEVEL=acq_branch FLOW_THREADS=$(THREADS)
	$(MAKE) -j2 signoff-branch flow-top
	@status=0; \
	$(MAKE) -j2 -k signoff-top $(if $(default_outline),project-checks) || status=1; \
	$(if $(default_outline),$(MAKE) ir-levels || status=1;) \
	exit $$status

signoff-branch:
	signoff run signoff/acq_branch.toml -D build=$(BUILD_ROOT) -j $(BRANCH_JOBS) $(call signoff_out,acq_branch)

# The flow's stages run one at a time (-j1), as they were written to
flow-top:
	$(MAKE) -j1 final views LEVEL=stilt_acq FLOW_THREADS=$(THREADS)

signoff-top:
	signoff run signoff/stilt_acq.toml -D build=$(BUILD_ROOT) -D branch_views=$(BUILD_ROOT)/acq_branch/views \
	  -j $(THREADS) $(call signoff_out,stilt_acq)

# The project's own checks run beside the top's sign-off, each even when an
# earlier one fails. IR drop across the levels follows the top's sign-off,
# whose drop it adds: beside it, it found no top figure and fell back to
# its own estimate at a stated current.
project-checks:
	@status=0; \
	$(MAKE) -j1 -k checks flat-timing floorplan-checks || status=1; \
	$(MAKE) -j1 load-views LEVEL=acq_branch || status=1; \
	$(MAKE) -j1 load-views LEVEL=stilt_acq || status=1; \
	exit $$status

# The floorplan check of both placed levels. The two-row top's die area,
# utilization and crossings stand as listed misses (signoff/pending).
floorplan-checks:
	scripts/check_floorplan.tcl build/acq_branch/place.odb acq_branch
	CHECK_LISTED="die_area utilization crossings" scripts/check_floorplan.tcl build/stilt_acq/place.odb stilt_acq

signoff-fast:
	signoff run signoff/acq_branch.toml -D build=$(BUILD_ROOT) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/acq_branch.fast
	signoff run signoff/stilt_acq.toml -D build=$(BUILD_ROOT) -D branch_views=$(BUILD_ROOT)/acq_branch/abstract \
	  --only lock,design,bench,coverage,mutants --out build/signoff/stilt_acq.fast

clean-build:
	rm -rf build/*

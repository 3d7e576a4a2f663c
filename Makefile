# ===========================================================================
# Makefile  Stilt-ACQ model, tests, flow and sign-off
# ===========================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8

.PHONY: all model model-test bench test signoff signoff-branch flow-top signoff-top project-checks floorplan-checks signoff-fast clean-build \
        step-signoff-branch step-flow-top step-signoff-top step-project-checks step-gds-antenna step-ir-levels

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
# own checks. Only the branch's flow stops the target, since without it
# there is nothing to sign off. Every later step runs whatever happened
# before, and the target ends with the list of the steps that failed, so
# that one run shows every miss. The branch's sign-off runs beside the
# top's flow, which needs only the branch's views (the flow's 8 threads and
# BRANCH_JOBS checks fill the 15 cores of the project's machine), and the
# project's checks and the GDS antenna check run beside the top's sign-off.
BRANCH_JOBS ?= 7

# Sign-off reports of a level, the two-row outline's in
# build/signoff/two_row_NAME
signoff_dir = build/signoff/$(if $(filter stacked,$(OUTLINE)),,$(OUTLINE)_)$(1)
signoff_out = $(if $(filter stacked,$(OUTLINE)),,--out $(call signoff_dir,$(1)))

signoff_steps  := signoff-branch flow-top signoff-top project-checks gds-antenna ir-levels
signoff_failed  = $(BUILD_ROOT)/signoff_failed.txt

signoff:
	$(MAKE) final views LEVEL=acq_branch FLOW_THREADS=$(THREADS)
	@mkdir -p $(BUILD_ROOT) && rm -f $(signoff_failed)
	@status=0; \
	$(MAKE) -j2 -k step-signoff-branch step-flow-top || status=1; \
	$(MAKE) -j3 -k step-signoff-top step-project-checks step-gds-antenna || status=1; \
	$(MAKE) step-ir-levels || status=1; \
	if [ $$status -ne 0 ]; then \
	  echo "make signoff: failed: $$(tr '\n' ' ' < $(signoff_failed))"; \
	  exit 1; \
	fi; \
	echo "make signoff: no step failed"

# Each step notes its own failure for the list at the end
$(addprefix step-,$(signoff_steps)): step-%:
	@$(MAKE) $* || { echo $* >> $(signoff_failed); exit 1; }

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

# The floorplan check of both placed levels, the top's even when the
# branch's fails. The stacked top (the default) has no listed miss. The
# two-row top (OUTLINE=two_row) keeps release 1.2's misses, die area,
# utilization and crossings (runs/release_1.2.rst; its crossings stay in
# signoff/pending).
floorplan_listed_two_row := die_area utilization crossings
floorplan_listed_stacked :=

floorplan-checks:
	@status=0; \
	scripts/check_floorplan.tcl $(BUILD_ROOT)/acq_branch/place.odb acq_branch || status=1; \
	CHECK_LISTED="$(floorplan_listed_$(OUTLINE))" \
	  scripts/check_floorplan.tcl $(BUILD_ROOT)/stilt_acq/place.odb stilt_acq || status=1; \
	exit $$status

signoff-fast:
	signoff run signoff/acq_branch.toml -D build=$(BUILD_ROOT) --only lock,design,bench,coverage,mutants \
	  --out $(call signoff_dir,acq_branch).fast
	signoff run signoff/stilt_acq.toml -D build=$(BUILD_ROOT) -D branch_views=$(BUILD_ROOT)/acq_branch/abstract \
	  --only lock,design,bench,coverage,mutants --out $(call signoff_dir,stilt_acq).fast

clean-build:
	rm -rf build/*

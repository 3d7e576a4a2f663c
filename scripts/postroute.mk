# ===========================================================================
# postroute.mk  Flat timing and IR drop across the levels
# ===========================================================================

POSTROUTE_DIR ?= $(BUILD_ROOT)/postroute
FLAT_TIMEOUT  ?= 3600
FLAT_MODES    ?= func shift
FLAT_CORNERS  ?= slow typ fast

# Stated currents of the own IR analysis, in mA at 1.2 V. They come from
# report_power at typ with the tool's default activity on the placed
# levels: 145 mW in a branch, 84 mW at the top without its branches.
IR_BRANCH_MA ?= 121
IR_TOP_MA    ?= 70

.PHONY: flat-timing ir-levels postroute-cases gds-antenna

# ---------------------------------------------------------------------------
# Trial on placed levels
# ---------------------------------------------------------------------------

# FLAT_TRIAL=placed times the placed netlists without parasitics, and
# IR_TRIAL=placed analyses the placed databases. Neither is a result.
placed_dir := $(POSTROUTE_DIR)/placed

$(placed_dir)/%.v: $(BUILD_ROOT)/%/place.odb
	@mkdir -p $(placed_dir)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(placed_dir)/write_$*.tcl
	openroad -no_init -no_splash -exit -threads 1 $(placed_dir)/write_$*.tcl > $(placed_dir)/write_$*.log 2>&1

ifeq ($(FLAT_TRIAL),placed)
flat_inputs := $(placed_dir)/acq_branch.v $(placed_dir)/stilt_acq.v
flat_env    := FLAT_BRANCH_NETLIST=$(placed_dir)/acq_branch.v FLAT_TOP_NETLIST=$(placed_dir)/stilt_acq.v \
               FLAT_NO_PARASITICS=1
endif

ifeq ($(IR_TRIAL),placed)
ir_options := --trial --database acq_branch=$(BUILD_ROOT)/acq_branch/place.odb \
              --database stilt_acq=$(BUILD_ROOT)/stilt_acq/place.odb
endif

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# One session for each mode and corner, each with its own log: the flat
# run, then the top on the branch Liberty view over the same paths across
# the branch edge. Every level's views must be built first (make views).
flat-timing: $(flat_inputs)
	@mkdir -p $(POSTROUTE_DIR)/flat_timing
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    for branch in netlist liberty; do \
	      log=$(POSTROUTE_DIR)/flat_timing/$${mode}_$${corner}_$$branch.log; \
	      echo "== flat timing $$mode $$corner, branches by their $$branch"; \
	      env $(flat_env) BUILD_ROOT=$(BUILD_ROOT) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_BRANCH=$$branch \
	        FLAT_OUT=$(POSTROUTE_DIR)/flat_timing \
	        timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $$log 2>&1; \
	      result=$$?; \
	      grep -E '^(branch|top|parasitics|setup|hold|models|NOTE|TRIAL|FLAT-ERROR|Error)' $$log; \
	      if [ $$result -ne 0 ]; then \
	        echo "FAIL flat timing $$mode $$corner $$branch (exit $$result, log $$log)"; \
	        status=1; \
	      else \
	        grep '^PASS' $$log; \
	      fi; \
	    done; \
	  done; \
	done; \
	exit $$status

# Each level's figures come from its own outline's sign-off (signoff_dir,
# Makefile section Sign-off)
ir_signoff = $(foreach level,acq_branch stilt_acq,--signoff-dir $(level)=$(call signoff_dir,$(level)))

ir-levels:
	IR_BRANCH_MA=$(IR_BRANCH_MA) IR_TOP_MA=$(IR_TOP_MA) \
	  timeout 7200 $(PYTHON) scripts/ir_levels.py --build-root $(BUILD_ROOT) $(ir_signoff) \
	  --out $(POSTROUTE_DIR)/ir_levels $(ir_options)

# Each script fails on its bad inputs
postroute-cases:
	BUILD_ROOT=$(BUILD_ROOT) tests/cases/flat_timing_bad/run.sh
	BUILD_ROOT=$(BUILD_ROOT) tests/cases/views_annotation_bad/run.sh
	BUILD_ROOT=$(BUILD_ROOT) tests/cases/ir_levels_bad/run.sh

# Antenna ratios of each level's GDS, with the metal and gates inside its
# macros, by the kit's antenna deck read strictly (scripts/gds_antenna.sh).
# OpenROAD's check and signoff's do not see these nets. The top's GDS takes
# over half an hour.
GDS_ANTENNA_THREADS ?= 4
GDS_ANTENNA_TIMEOUT ?= 7200

gds-antenna:
	@status=0; \
	for level in acq_branch stilt_acq; do \
	  timeout $(GDS_ANTENNA_TIMEOUT) scripts/gds_antenna.sh $(BUILD_ROOT)/$$level/final.gds $$level \
	    $(POSTROUTE_DIR)/gds_antenna/$$level $(GDS_ANTENNA_THREADS); \
	  result=$$?; \
	  if [ $$result -ne 0 ]; then \
	    echo "FAIL gds antenna $$level (exit $$result)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ==========================================================================
# flow.mk  Implementation targets for both levels
# ==========================================================================

LEVEL       ?= acq_branch
FLOW_THREADS ?= 8

# The outline of both levels (flow/outline.tcl): stacked, the branch strips
# at the outline goal (release 2.0's layout), or two_row, the layout of
# release 1.2, which builds in build/two_row.
OUTLINE     ?= stacked
ifeq ($(filter two_row stacked,$(OUTLINE)),)
$(error OUTLINE is two_row or stacked, not $(OUTLINE))
endif
ifeq ($(OUTLINE),stacked)
BUILD_ROOT  ?= build
outline_env := OUTLINE=stacked
floorplan_script := floorplan_stacked.tcl
else
BUILD_ROOT  ?= build/two_row
outline_env :=
floorplan_script := floorplan.tcl
endif
PKG_FILE    ?= rtl/stilt_pkg.sv
CLOCK_PERIOD_PS ?= 8680

SDC_acq_branch ?= flow/sdc/acq_branch.sdc
SDC_stilt_acq  ?= flow/sdc/stilt_acq.sdc

design_json_acq_branch ?= designs/acq_branch.json
design_json_stilt_acq  ?= design.json

FLOW_DIR    := flow
STAGE       := $(FLOW_DIR)/stage.sh
OPENROAD    := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
YOSYS       := TMPDIR=/tmp yosys

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

branch_units := acq_branch branch_ctrl nco_derotator nco_sine_rom pilot_wipe \
                segment_fft fft_twiddle_rom power_stage sweep_engine
branch_fallback := rtl/stilt_pkg.sv $(sort $(wildcard rtl/kit/ihp/*.sv)) \
                   $(addprefix rtl/,$(addsuffix .sv,$(branch_units)))

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# rtl_files(level): the design file's list, with the package copy of a variant
rtl_files = $(subst rtl/stilt_pkg.sv,$(PKG_FILE),$(if $(wildcard $(design_json_$(1))),$(call json_files,$(design_json_$(1))),$(if $(filter acq_branch,$(1)),$(branch_fallback),$(error $(design_json_$(1)) is missing))))

blackboxes_stilt_acq := acq_branch

# --------------------------------------------------------------------------
# Branch views used by the top
# --------------------------------------------------------------------------

# The top is built on the routed branch's views, which make builds from the
# branch's final database. TOP_BRANCH_VIEWS=placed takes the abstract of the
# placed branch instead, for early top work such as CI's.
TOP_BRANCH_VIEWS ?= routed

branch_abstract      := $(BUILD_ROOT)/acq_branch/abstract
branch_abstract_lef  := $(branch_abstract)/acq_branch.lef
branch_abstract_libs := $(foreach corner,slow typ fast,$(branch_abstract)/acq_branch_$(corner).lib)

ifeq ($(TOP_BRANCH_VIEWS),placed)
branch_top_views := $(branch_abstract)
else ifeq ($(TOP_BRANCH_VIEWS),routed)
branch_top_views := $(BUILD_ROOT)/acq_branch/views
else
$(error TOP_BRANCH_VIEWS is placed or routed, not $(TOP_BRANCH_VIEWS))
endif
branch_lef  := $(branch_top_views)/acq_branch.lef
branch_libs := $(foreach corner,slow typ fast,$(branch_top_views)/acq_branch_$(corner).lib)

# The top's outline: routed, the layout of record, or goal, the outline of
# the locked limits (runs/stilt_acq_outline.rst)
TOP_OUTLINE ?= routed
ifeq ($(filter routed goal,$(TOP_OUTLINE)),)
$(error TOP_OUTLINE is routed or goal, not $(TOP_OUTLINE))
endif

block_env_stilt_acq := TOP_OUTLINE=$(TOP_OUTLINE) BLOCK_LEFS="$(branch_lef)" \
  BLOCK_LIBS_slow="$(branch_top_views)/acq_branch_slow.lib" \
  BLOCK_LIBS_typ="$(branch_top_views)/acq_branch_typ.lib" \
  BLOCK_LIBS_fast="$(branch_top_views)/acq_branch_fast.lib"

openroad_env = env LEVEL=$(1) OUT_DIR=$(BUILD_ROOT)/$(1) THREADS=$(FLOW_THREADS) \
  SDC_FILE=$(SDC_$(1)) $(outline_env) $(block_env_$(1)) \
  $(if $(SRAM_STRAP_PITCH),SRAM_STRAP_PITCH=$(SRAM_STRAP_PITCH))

common_scripts := $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/common.tcl \
  $(if $(filter stacked,$(OUTLINE)),$(FLOW_DIR)/stilt_acq/row_channels.tcl)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

$(BUILD_ROOT)/%/synth.v: FORCE
	@$(STAGE) synth $(BUILD_ROOT)/$* \
	  -i $(call rtl_files,$*) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/kit.tcl \
	  -o $@ -- \
	  env LEVEL=$* OUT_DIR=$(BUILD_ROOT)/$* CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  BLACKBOXES="$(blackboxes_$*)" RTL_FILES="$(call rtl_files,$*)" \
	  $(YOSYS) -c $(FLOW_DIR)/synth.tcl

$(BUILD_ROOT)/%/floorplan.odb: $(BUILD_ROOT)/%/synth.v FORCE
	@$(STAGE) floorplan $(BUILD_ROOT)/$* \
	  -i $< $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/$*/$(floorplan_script) $(common_scripts) \
	     $(if $(filter stilt_acq,$*),$(FLOW_DIR)/stilt_acq/units.tcl $(branch_lef) $(branch_libs)) \
	  -o $@ -- \
	  $(call openroad_env,$*) $(OPENROAD) $(FLOW_DIR)/floorplan.tcl

$(BUILD_ROOT)/%/grid.odb: $(BUILD_ROOT)/%/floorplan.odb FORCE
	@$(STAGE) grid $(BUILD_ROOT)/$* \
	  -i $< $(FLOW_DIR)/grid.tcl $(FLOW_DIR)/$*/grid.tcl $(common_scripts) \
	     $(if $(filter stilt_acq,$*),$(branch_lef)) \
	  -o $@ -- \
	  $(call openroad_env,$*) $(OPENROAD) $(FLOW_DIR)/grid.tcl

$(BUILD_ROOT)/%/place.odb: $(BUILD_ROOT)/%/grid.odb FORCE
	@$(STAGE) place $(BUILD_ROOT)/$* \
	  -i $< $(SDC_$*) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_chains.tcl $(common_scripts) \
	     $(if $(filter stilt_acq,$*),$(FLOW_DIR)/stilt_acq/regions.tcl $(FLOW_DIR)/stilt_acq/units.tcl $(FLOW_DIR)/crossings.tcl) \
	     $(if $(filter stacked,$(OUTLINE)),$(FLOW_DIR)/crossings.tcl) \
	     $(if $(filter stilt_acq,$*),$(branch_lef) $(branch_libs)) \
	  -o $@ -- \
	  $(call openroad_env,$*) $(OPENROAD) $(FLOW_DIR)/place.tcl

$(BUILD_ROOT)/%/reports/place_timing_slow.rpt: $(BUILD_ROOT)/%/place.odb FORCE
	@$(STAGE) timing_slow $(BUILD_ROOT)/$* \
	  -i $< $(SDC_$*) $(FLOW_DIR)/timing.tcl $(common_scripts) \
	     $(if $(filter stilt_acq,$*),$(branch_lef) $(branch_libs)) \
	  -o $@ -- \
	  $(call openroad_env,$*) CORNER=slow STAGE_NAME=place $(OPENROAD) $(FLOW_DIR)/timing.tcl

$(BUILD_ROOT)/%/reports/place_timing_fast.rpt: $(BUILD_ROOT)/%/place.odb FORCE
	@$(STAGE) timing_fast $(BUILD_ROOT)/$* \
	  -i $< $(SDC_$*) $(FLOW_DIR)/timing.tcl $(common_scripts) \
	     $(if $(filter stilt_acq,$*),$(branch_lef) $(branch_libs)) \
	  -o $@ -- \
	  $(call openroad_env,$*) CORNER=fast STAGE_NAME=place $(OPENROAD) $(FLOW_DIR)/timing.tcl

# Each corner's view is written in a session with that corner alone, because
# with several loaded every view takes the slow clock-to-output.
$(branch_abstract)/acq_branch_%.lib: $(BUILD_ROOT)/acq_branch/place.odb FORCE
	@$(STAGE) abstract_$* $(BUILD_ROOT)/acq_branch \
	  -i $< $(SDC_acq_branch) $(FLOW_DIR)/abstract.tcl $(common_scripts) \
	  -o $@ -- \
	  $(call openroad_env,acq_branch) CORNER=$* $(OPENROAD) $(FLOW_DIR)/abstract.tcl

$(branch_abstract_lef): $(BUILD_ROOT)/acq_branch/place.odb FORCE
	@$(STAGE) abstract_lef $(BUILD_ROOT)/acq_branch \
	  -i $< $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/abstract_lef.tcl $(common_scripts) \
	  -o $@ -- \
	  $(call openroad_env,acq_branch) CORNER=lef $(OPENROAD) $(FLOW_DIR)/abstract.tcl

kit_lefs := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x*_c2_bm_bist.lef)

$(BUILD_ROOT)/%/reports/place.png: $(BUILD_ROOT)/%/place.odb FORCE
	@$(STAGE) picture $(BUILD_ROOT)/$* \
	  -i $(BUILD_ROOT)/$*/place.def $(FLOW_DIR)/picture.py \
	  -o $@ -- \
	  klayout -zz -r $(FLOW_DIR)/picture.py -rd def_file=$(BUILD_ROOT)/$*/place.def \
	    -rd lefs="$(kit_lefs) $(if $(filter stilt_acq,$*),$(branch_lef))" \
	    -rd out_file=$@ -rd width=1400 -rd height=760

# The top is built on the branch's views
top_dir := $(BUILD_ROOT)/stilt_acq
$(top_dir)/floorplan.odb $(top_dir)/place.odb: $(branch_lef) $(branch_libs)
$(top_dir)/grid.odb $(top_dir)/reports/place.png: $(branch_lef)
$(top_dir)/reports/place_timing_slow.rpt $(top_dir)/reports/place_timing_fast.rpt: $(branch_libs)

# --------------------------------------------------------------------------
# Reference synthesis
# --------------------------------------------------------------------------

ref_files = $(subst rtl/kit/ihp/,rtl/kit/sky130/,$(call rtl_files,stilt_acq))

$(BUILD_ROOT)/ref/stilt_acq_sky130.v: FORCE
	@$(STAGE) ref $(BUILD_ROOT)/ref \
	  -i $(ref_files) $(FLOW_DIR)/ref_synth.tcl $(FLOW_DIR)/sky130_sram_stub.v \
	  -o $@ -- \
	  env OUT_DIR=$(BUILD_ROOT)/ref RTL_FILES="$(ref_files)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(YOSYS) -c $(FLOW_DIR)/ref_synth.tcl

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

level_dir := $(BUILD_ROOT)/$(LEVEL)

.PHONY: synth floorplan grid place timing abstract picture ref FORCE
synth:     $(level_dir)/synth.v
floorplan: $(level_dir)/floorplan.odb
grid:      $(level_dir)/grid.odb
timing:    $(level_dir)/reports/place_timing_slow.rpt $(level_dir)/reports/place_timing_fast.rpt
place:     $(level_dir)/place.odb timing
abstract:  $(branch_abstract_lef) $(branch_abstract_libs)
picture:   $(level_dir)/reports/place.png
ref:       $(BUILD_ROOT)/ref/stilt_acq_sky130.v
FORCE:

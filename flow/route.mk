# ==========================================================================
# route.mk  Clock trees, routing, final layout and hand-off views
# ==========================================================================

ROUTE_THREADS ?= 8
ROUTE_OPENROAD := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
ROUTE_STA      := sta -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# --------------------------------------------------------------------------
# Branch views used by the top
# --------------------------------------------------------------------------

# The top's stages run again by their content stamps when the routed
# branch's views change.

route_env = env LEVEL=$(1) OUT_DIR=$(BUILD_ROOT)/$(1) THREADS=$(ROUTE_THREADS) \
  SDC_FILE=$(SDC_$(1)) $(outline_env) $(block_env_$(1))

route_branch_inputs = $(if $(filter stilt_acq,$(1)),$(branch_lef) $(branch_libs))

kit_gds := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

$(BUILD_ROOT)/%/cts.odb: $(BUILD_ROOT)/%/place.odb FORCE
	@$(STAGE) cts $(BUILD_ROOT)/$* \
	  -i $< $(SDC_$*) $(FLOW_DIR)/cts.tcl $(if $(filter stacked,$(OUTLINE)),$(FLOW_DIR)/stilt_acq/west_clock.tcl) $(common_scripts) $(call route_branch_inputs,$*) \
	  -o $@ -- \
	  $(call route_env,$*) $(ROUTE_OPENROAD) $(FLOW_DIR)/cts.tcl

$(BUILD_ROOT)/%/groute.odb: $(BUILD_ROOT)/%/cts.odb FORCE
	@$(STAGE) groute $(BUILD_ROOT)/$* \
	  -i $< $(SDC_$*) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/spef_replace.py $(common_scripts) $(call route_branch_inputs,$*) \
	  -o $@ -- \
	  $(call route_env,$*) ROUTE_STEP=global $(ROUTE_OPENROAD) $(FLOW_DIR)/route.tcl

# Detailed route, then the scripted ECO on the routed database in the same
# session (flow/eco.tcl), which writes eco.odb, unchanged where routing left
# no miss
$(BUILD_ROOT)/%/eco.odb: $(BUILD_ROOT)/%/groute.odb FORCE
	@$(STAGE) route $(BUILD_ROOT)/$* \
	  -i $< $(SDC_$*) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/spef_scale.py \
	     $(common_scripts) $(call route_branch_inputs,$*) \
	  -o $@ $(BUILD_ROOT)/$*/route.odb -- \
	  $(call route_env,$*) ROUTE_STEP=detail $(ROUTE_OPENROAD) $(FLOW_DIR)/route.tcl

$(BUILD_ROOT)/%/final.odb: $(BUILD_ROOT)/%/eco.odb FORCE
	@$(STAGE) finish $(BUILD_ROOT)/$* \
	  -i $< $(FLOW_DIR)/finish.tcl $(common_scripts) $(call route_branch_inputs,$*) \
	     $(if $(filter stilt_acq,$*),$(FLOW_DIR)/stilt_acq/channel_straps.tcl) \
	  -o $@ $(BUILD_ROOT)/$*/final.def $(BUILD_ROOT)/$*/final.v $(BUILD_ROOT)/$*/final_nominal.spef -- \
	  $(call route_env,$*) $(ROUTE_OPENROAD) $(FLOW_DIR)/finish.tcl

# The top takes the routed branch's GDS as the cell acq_branch. The branch
# is built by its own targets first (make final views LEVEL=acq_branch).
$(BUILD_ROOT)/%/final.gds: $(BUILD_ROOT)/%/final.odb FORCE
	@$(STAGE) gds $(BUILD_ROOT)/$* \
	  -i $(BUILD_ROOT)/$*/final.def $(FLOW_DIR)/gds.py \
	     $(if $(filter stilt_acq,$*),$(branch_lef) $(BUILD_ROOT)/acq_branch/final.gds) \
	  -o $@ -- \
	  klayout -zz -r $(FLOW_DIR)/gds.py -rd def_file=$(BUILD_ROOT)/$*/final.def -rd top=$* \
	    -rd lefs="$(kit_lefs) $(if $(filter stilt_acq,$*),$(branch_lef))" \
	    -rd gds_files="$(kit_gds) $(if $(filter stilt_acq,$*),$(BUILD_ROOT)/acq_branch/final.gds)" \
	    -rd out_file=$@

# Each corner's view and report in a session with that corner alone, each
# mode's SDC in a session with that mode, and the annotation check of each
# corner's SPEF in plain OpenSTA on the shipped netlist
define level_views
$(BUILD_ROOT)/$(1)/views/$(1)_%.lib: $(BUILD_ROOT)/$(1)/final.odb FORCE
	@$$(STAGE) views_$$* $(BUILD_ROOT)/$(1) \
	  -i $$< $(BUILD_ROOT)/$(1)/final_nominal.spef $(SDC_$(1)) $(FLOW_DIR)/views.tcl $(common_scripts) \
	     $(call route_branch_inputs,$(1)) \
	  -o $$@ $(BUILD_ROOT)/$(1)/views/$(1)_$$*.spef -- \
	  $$(call route_env,$(1)) VIEW=timing CORNER=$$* $(ROUTE_OPENROAD) $(FLOW_DIR)/views.tcl

$(BUILD_ROOT)/$(1)/views/$(1).lef: $(BUILD_ROOT)/$(1)/final.odb FORCE
	@$$(STAGE) views_lef $(BUILD_ROOT)/$(1) \
	  -i $$< $(BUILD_ROOT)/$(1)/final.def $(FLOW_DIR)/views.tcl $(FLOW_DIR)/abstract_lef.tcl $(common_scripts) \
	     $(call route_branch_inputs,$(1)) \
	  -o $$@ $(BUILD_ROOT)/$(1)/views/$(1).v $(BUILD_ROOT)/$(1)/views/$(1)_logic.v -- \
	  $$(call route_env,$(1)) VIEW=layout $(ROUTE_OPENROAD) $(FLOW_DIR)/views.tcl

$(BUILD_ROOT)/$(1)/views/$(1)_func.sdc: $(BUILD_ROOT)/$(1)/views/$(1)_slow.lib
$(BUILD_ROOT)/$(1)/views/$(1)_shift.sdc: $(BUILD_ROOT)/$(1)/views/$(1)_slow.lib
$(BUILD_ROOT)/$(1)/views/$(1)_%.sdc: $(BUILD_ROOT)/$(1)/final.odb FORCE
	@$$(STAGE) views_sdc_$$* $(BUILD_ROOT)/$(1) \
	  -i $$< $(BUILD_ROOT)/$(1)/views/$(1)_slow.spef $(SDC_$(1)) $(FLOW_DIR)/views.tcl $(common_scripts) \
	     $(call route_branch_inputs,$(1)) \
	  -o $$@ $$(if $$(filter func,$$*),$(BUILD_ROOT)/$(1)/views/$(1)_pin_order.txt) -- \
	  $$(call route_env,$(1)) VIEW=constraints MODE=$$* $(ROUTE_OPENROAD) $(FLOW_DIR)/views.tcl

$(BUILD_ROOT)/$(1)/reports/views_annotation_%.rpt: $(BUILD_ROOT)/$(1)/views/$(1)_%.lib \
    $(BUILD_ROOT)/$(1)/views/$(1).lef FORCE
	@$$(STAGE) views_check_$$* $(BUILD_ROOT)/$(1) \
	  -i $(BUILD_ROOT)/$(1)/views/$(1).v $(BUILD_ROOT)/$(1)/views/$(1)_$$*.spef \
	     $(FLOW_DIR)/views_check.tcl $(FLOW_DIR)/kit.tcl $(call route_branch_inputs,$(1)) \
	  -o $$@ -- \
	  $$(call route_env,$(1)) CORNER=$$* VIEW_DIR=$(BUILD_ROOT)/$(1)/views REPORT=$$@ \
	  $(ROUTE_STA) $(FLOW_DIR)/views_check.tcl
endef
$(foreach level,acq_branch stilt_acq,$(eval $(call level_views,$(level))))

$(BUILD_ROOT)/%/reports/route.png: $(BUILD_ROOT)/%/final.gds FORCE
	@$(STAGE) route_picture $(BUILD_ROOT)/$* \
	  -i $< $(FLOW_DIR)/route_picture.py \
	  -o $@ -- \
	  klayout -zz -r $(FLOW_DIR)/route_picture.py -rd gds_file=$< -rd out_file=$@


# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

level_views := $(foreach corner,slow typ fast,$(level_dir)/views/$(LEVEL)_$(corner).lib) \
               $(level_dir)/views/$(LEVEL).lef \
               $(foreach mode,func shift,$(level_dir)/views/$(LEVEL)_$(mode).sdc) \
               $(foreach corner,slow typ fast,$(level_dir)/reports/views_annotation_$(corner).rpt)

.PHONY: cts groute route eco final views load-views
cts:    $(level_dir)/cts.odb
groute: $(level_dir)/groute.odb
route:  $(level_dir)/eco.odb
eco:    $(level_dir)/eco.odb
final:  $(level_dir)/final.odb $(level_dir)/final.gds
views:  $(level_views)

# The level's LEF and Liberty in a fresh session, placed in a scratch design
# and timed through, one corner at a time, and the top's abstract open over
# the keep-out
load-views: $(level_views)
	@status=0; \
	for corner in slow typ fast; do \
	  log=$(level_dir)/logs/load_views_$$corner.log; \
	  env LEVEL=$(LEVEL) CORNER=$$corner VIEW_DIR=$(level_dir)/views \
	    REPORT=$(level_dir)/reports/load_views_$$corner.rpt \
	    $(ROUTE_OPENROAD) scripts/load_views.tcl > $$log 2>&1; \
	  if [ $$? -eq 0 ]; then \
	    grep -E '^(input|$(LEVEL)|PASS)' $$log; \
	  else \
	    grep -E 'LOAD-ERROR|Error' $$log; \
	    echo "FAIL load-views $(LEVEL) $$corner, log $$log"; \
	    status=1; \
	  fi; \
	done; \
	$(if $(filter stilt_acq,$(LEVEL)),scripts/check_abstract.py $(level_dir)/views/$(LEVEL).lef || status=1;) \
	exit $$status

# Stage databases stay when make reaches them only through the chain
.PRECIOUS: $(BUILD_ROOT)/%/cts.odb $(BUILD_ROOT)/%/groute.odb $(BUILD_ROOT)/%/route.odb \
           $(BUILD_ROOT)/%/eco.odb $(BUILD_ROOT)/%/final.odb

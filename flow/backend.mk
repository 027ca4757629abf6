# Back end of both levels

BACKEND_LEVELS := raim_channel raim_top
BACKEND_STAGES := 8_cts 9_groute 10_droute 10_eco 11_finish
backend_previous_8_cts := 7_place.odb
backend_previous_9_groute := 8_cts.odb
backend_previous_10_droute := 9_groute.odb
backend_previous_10_eco := 10_droute.odb
backend_previous_11_finish := 10_eco.odb
backend_outputs_11_finish := final.odb final.def final.v final.gds final.spef

# Scripts and inputs of each level's stages, beside the shared ones
backend_common = $(FLOW_COMMON) flow/$(1)/settings.tcl flow/$(1)/backend.tcl flow/$(1)/corners.tcl flow/$(1)/report.tcl \
  flow/constraints.tcl flow/$(1)/backend.sdc $(SDC_SOURCES_$(1)) $(BACKEND_BLOCKS_$(1))
BACKEND_SCRIPT_8_cts = flow/cts.tcl flow/clock_steps.tcl flow/$(1)/scan_reorder.tcl flow/raim_channel/scan_reorder.tcl
BACKEND_SCRIPT_9_groute = flow/groute.tcl
BACKEND_SCRIPT_10_droute = flow/droute.tcl
BACKEND_SCRIPT_10_eco = flow/eco.tcl $(wildcard flow/$(1)/eco.tcl)
BACKEND_SCRIPT_11_finish = flow/finish.tcl

# The top times the routed partition by its views at both corners, and streams the partition's layout into its own
BACKEND_BLOCKS_raim_channel :=
BACKEND_BLOCKS_raim_top := $(BUILD)/raim_channel/views/raim_channel.lef $(BUILD)/raim_channel/views/raim_channel_slow.lib \
  $(BUILD)/raim_channel/views/raim_channel_fast.lib $(BUILD)/raim_channel/final.gds

# A level's views are timed at every corner, so they also need the blocks' typical views
VIEWS_BLOCKS_raim_channel :=
VIEWS_BLOCKS_raim_top := $(BACKEND_BLOCKS_raim_top) $(BUILD)/raim_channel/views/raim_channel_typical.lib

# Sign each stage by its inputs' content, and run it with the thread count pinned
define backend_stage_rules
$(BUILD)/$(1)/$(2).sig: $(BUILD)/$(1)/$(backend_previous_$(2)) $(BACKEND_BLOCKS_$(1)) FORCE
	@$$(call sign,$$@,$(BUILD)/$(1)/$(backend_previous_$(2)) $(call backend_common,$(1)) $(call BACKEND_SCRIPT_$(2),$(1)),flow/$(1)/backend.sdc)
$(BUILD)/$(1)/$(2).odb $(addprefix $(BUILD)/$(1)/,$(backend_outputs_$(2))) &: $(BUILD)/$(1)/$(2).sig
	@echo "$(2) of $(1)"
	start=$$$$(date +%s); LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SDC="flow/$(1)/backend.sdc" \
	  /usr/bin/time -f "$(2) of $(1): peak %M kB" $$(call layout,$(firstword $(call BACKEND_SCRIPT_$(2),$(1)))) 2>&1 | tee $(BUILD)/$(1)/$(2).log && \
	  echo "$(2) of $(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/$(2).log
endef
$(foreach level,$(BACKEND_LEVELS),$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage_rules,$(level),$(stage)))))

# Views of each routed level, one corner a session, from the views' constraints and the extracted wires
VIEWS_SDC_raim_channel := constraints/raim_channel.views.sdc
VIEWS_SDC_raim_top := flow/raim_top/views.sdc
define final_views_rules
$(BUILD)/$(1)/views/views.sig: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(VIEWS_BLOCKS_$(1)) FORCE
	@$$(call sign,$$@,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(VIEWS_BLOCKS_$(1)) $(FLOW_COMMON) flow/liberty.tcl \
	  flow/constraints.tcl flow/$(1)/views.tcl $(VIEWS_SDC_$(1)) $(SDC_SOURCES_$(1)),views)
$(foreach corner,$(VIEW_CORNERS),$(eval $(call final_view_rules,$(1),$(corner))))
.PHONY: backend-$(1) final-views-$(1)
backend-$(1): $(BUILD)/$(1)/final.def
	@cat $(BUILD)/$(1)/11_finish.rpt
final-views-$(1): $(BUILD)/$(1)/views/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(view_role_$(corner)).lib)
endef
define final_view_rules
$(BUILD)/$(1)/views/$(1)_$(view_role_$(2)).lib $(if $(filter SS,$(2)),$(BUILD)/$(1)/views/$(1).lef) &: $(BUILD)/$(1)/views/views.sig
	CORNER=$(2) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SDC=$(VIEWS_SDC_$(1)) \
	  $$(call layout,flow/$(1)/views.tcl) 2>&1 | tee $(BUILD)/$(1)/views/views_$(2).log
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call final_views_rules,$(level))))

# Pictures of the routed levels
doc/images/raim_channel_routed.png: $(BUILD)/raim_channel/final.def flow/raim_channel/routed_image.py
	BUILD_DIR=$(BUILD)/raim_channel BLOCKS="" IMAGE=$@ IMAGE_WIDTH=600 klayout -zz -r flow/raim_channel/routed_image.py
doc/images/raim_top_routed.png: $(BUILD)/raim_top/final.def flow/image.py
	BUILD_DIR=$(BUILD)/raim_top BLOCKS=raim_channel DEF=final.def LAYERS="M4 M5 M6 M7 OUTLINE" IMAGE=$@ IMAGE_WIDTH=1200 \
	  klayout -zz -r flow/image.py

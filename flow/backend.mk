# Channel partition back end

BACKEND_LEVEL := raim_channel
BACKEND_DIR := $(BUILD)/$(BACKEND_LEVEL)
BACKEND_THREADS := 8
BACKEND_SDC := flow/$(BACKEND_LEVEL)/backend.sdc
BACKEND_STAGES := 8_cts 9_groute 10_droute 11_finish

# Scripts of each stage, beside the shared ones
BACKEND_COMMON := $(FLOW_COMMON) flow/$(BACKEND_LEVEL)/settings.tcl flow/$(BACKEND_LEVEL)/backend.tcl \
  flow/$(BACKEND_LEVEL)/corners.tcl flow/$(BACKEND_LEVEL)/report.tcl flow/constraints.tcl $(BACKEND_SDC) \
  $(SDC_SOURCES_$(BACKEND_LEVEL))
BACKEND_SCRIPT_8_cts := flow/cts.tcl flow/$(BACKEND_LEVEL)/scan_reorder.tcl
BACKEND_SCRIPT_9_groute := flow/groute.tcl
BACKEND_SCRIPT_10_droute := flow/droute.tcl
BACKEND_SCRIPT_11_finish := flow/finish.tcl
backend_previous_8_cts := 7_place.odb
backend_previous_9_groute := 8_cts.odb
backend_previous_10_droute := 9_groute.odb
backend_previous_11_finish := 10_droute.odb
backend_outputs_11_finish := final.odb final.def final.v final.gds final.spef

# Sign each stage by its inputs' content, and run it with the thread count pinned
define backend_stage_rules
$(BACKEND_DIR)/$(1).sig: $(BACKEND_DIR)/$(backend_previous_$(1)) FORCE
	@$$(call sign,$$@,$(BACKEND_DIR)/$(backend_previous_$(1)) $(BACKEND_COMMON) $(BACKEND_SCRIPT_$(1)),$(BACKEND_SDC))
$(BACKEND_DIR)/$(1).odb $(addprefix $(BACKEND_DIR)/,$(backend_outputs_$(1))) &: $(BACKEND_DIR)/$(1).sig
	@echo "$(1) of $(BACKEND_LEVEL)"
	start=$$$$(date +%s); LEVEL=$(BACKEND_LEVEL) BUILD_DIR=$(BACKEND_DIR) THREADS=$(BACKEND_THREADS) SDC="$(BACKEND_SDC)" \
	  $$(call layout,$(firstword $(BACKEND_SCRIPT_$(1)))) 2>&1 | tee $(BACKEND_DIR)/$(1).log && \
	  echo "$(1) of $(BACKEND_LEVEL): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BACKEND_DIR)/$(1).log
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage_rules,$(stage))))

# Views of the routed partition, one corner a session, from the views' constraints and the extracted wires
FINAL_VIEWS_DIR := $(BACKEND_DIR)/views
$(FINAL_VIEWS_DIR)/views.sig: $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.spef FORCE
	@$(call sign,$@,$(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.spef $(FLOW_COMMON) flow/liberty.tcl flow/constraints.tcl \
	  flow/$(BACKEND_LEVEL)/views.tcl constraints/$(BACKEND_LEVEL).views.sdc $(SDC_SOURCES_$(BACKEND_LEVEL)),views)
define final_view_rules
$(FINAL_VIEWS_DIR)/$(BACKEND_LEVEL)_$(view_role_$(1)).lib $(if $(filter SS,$(1)),$(FINAL_VIEWS_DIR)/$(BACKEND_LEVEL).lef) &: $(FINAL_VIEWS_DIR)/views.sig
	CORNER=$(1) LEVEL=$(BACKEND_LEVEL) BUILD_DIR=$(BACKEND_DIR) THREADS=$(BACKEND_THREADS) SDC=constraints/$(BACKEND_LEVEL).views.sdc \
	  $$(call layout,flow/$(BACKEND_LEVEL)/views.tcl) 2>&1 | tee $(FINAL_VIEWS_DIR)/views_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call final_view_rules,$(corner))))

# The routed partition, its hand-off views and its picture
.PHONY: backend-$(BACKEND_LEVEL) final-views-$(BACKEND_LEVEL)
backend-$(BACKEND_LEVEL): $(BACKEND_DIR)/final.def
	@cat $(BACKEND_DIR)/11_finish.rpt
final-views-$(BACKEND_LEVEL): $(FINAL_VIEWS_DIR)/$(BACKEND_LEVEL).lef \
  $(foreach corner,$(VIEW_CORNERS),$(FINAL_VIEWS_DIR)/$(BACKEND_LEVEL)_$(view_role_$(corner)).lib)
doc/images/$(BACKEND_LEVEL)_routed.png: $(BACKEND_DIR)/final.def flow/$(BACKEND_LEVEL)/routed_image.py
	BUILD_DIR=$(BACKEND_DIR) BLOCKS="" IMAGE=$@ IMAGE_WIDTH=600 klayout -zz -r flow/$(BACKEND_LEVEL)/routed_image.py

# lenok-raim build

include tools/tools.mk

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the installed flow scripts, whose asap7 platform holds the kit's views)
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS := 4
PYTHON := python3
LEVELS := raim_channel raim_top
STAGES := 1_floorplan 2_pins 3_tapcells 4_grid 5_scan_swap 7_place

# Design description of each level: RTL files and the main mode's constraints
DESIGN_raim_channel := designs/raim_channel.json
DESIGN_raim_top := design.json
design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_$(1))"))$(2)))')
FILES_raim_channel := $(call design_list,raim_channel,["files"])
FILES_raim_top := $(call design_list,raim_top,["files"])
SDC_raim_channel := $(call design_list,raim_channel,["flow"]["sdc"])
SDC_raim_top := $(call design_list,raim_top,["flow"]["sdc"])
SDC_SOURCES_raim_channel := $(wildcard constraints/raim_channel.*.sdc)
SDC_SOURCES_raim_top := $(wildcard constraints/raim_top.*.sdc)

# Flow scripts of each stage, beside the level's settings
FLOW_COMMON := flow/session.tcl tools/tools.mk
SCRIPTS_1_floorplan = flow/views.tcl flow/$(1)/floorplan.tcl
SCRIPTS_2_pins = flow/$(1)/pins.tcl
SCRIPTS_3_tapcells = flow/tapcells.tcl
SCRIPTS_4_grid = flow/$(1)/grid.tcl
SCRIPTS_5_scan_swap = flow/clock_roots.tcl flow/scan_swap.tcl
SCRIPTS_7_place = flow/clock_roots.tcl flow/scan_stitch.tcl flow/place.tcl flow/liberty.tcl flow/constraints.tcl $(SDC_SOURCES_$(1))
RUN_1_floorplan = flow/$(1)/floorplan.tcl
RUN_2_pins = flow/$(1)/pins.tcl
RUN_3_tapcells = flow/tapcells.tcl
RUN_4_grid = flow/$(1)/grid.tcl
RUN_5_scan_swap = flow/scan_swap.tcl
RUN_7_place = flow/place.tcl
previous_1_floorplan = synth.v
previous_2_pins = 1_floorplan.odb
previous_3_tapcells = 2_pins.odb
previous_4_grid = 3_tapcells.odb
previous_5_scan_swap = 4_grid.odb
previous_7_place = 5_scan_swap.odb

# The top reads the routed partition's abstract and timing view
BLOCK_VIEWS_raim_channel :=
BLOCK_VIEWS_raim_top := $(BUILD)/raim_channel/views/raim_channel.lef $(BUILD)/raim_channel/views/raim_channel_slow.lib

# Sign a target by the content of its inputs: the signature changes, and the target is remade, only when one of them does
sign = mkdir -p $(dir $(1)) && { cat $(2); echo '$(3)'; } | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE all ci bench early model signoff images views $(foreach level,$(LEVELS),synth-$(level) place-$(level) equiv-$(level) early-$(level) check-floorplan-$(level))
FORCE:

all: place-raim_channel

# Synthesis
define synthesis_rules
$(BUILD)/$(1)/synth.sig: FORCE
	@$$(call sign,$$@,$(FILES_$(1)) $(SDC_SOURCES_$(1)) $(SYNTH_SCRIPT) tools/tools.mk,$(SDC_$(1)) $(FILES_$(1)))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sig
	@echo "synthesis of $(1)"
	start=$$$$(date +%s); $$(call synthesize,$(1),$(BUILD)/$(1),$(SDC_$(1)),$(FILES_$(1))) 2>&1 | tee $(BUILD)/$(1)/synth.log && \
	  echo "synthesis of $(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/synth.log
synth-$(1): $(BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# Layout stages, each saving its database under build/LEVEL
define stage_rules
$(BUILD)/$(1)/$(2).sig: $(BUILD)/$(1)/$(previous_$(2)) $(if $(filter 1_floorplan 7_place,$(2)),$(BLOCK_VIEWS_$(1))) FORCE
	@$$(call sign,$$@,$$(filter-out FORCE,$$^) $(FLOW_COMMON) flow/$(1)/settings.tcl $(call SCRIPTS_$(2),$(1)),$(SDC_$(1)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sig
	@echo "$(2) of $(1)"
	start=$$$$(date +%s); LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) NETLIST=$(BUILD)/$(1)/synth.v SDC="$(SDC_$(1))" \
	  $$(call layout,$(call RUN_$(2),$(1))) 2>&1 | tee $(BUILD)/$(1)/$(2).log && \
	  echo "$(2) of $(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/$(2).log
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

define level_rules
place-$(1): $(BUILD)/$(1)/7_place.odb
	@cat $(BUILD)/$(1)/place.rpt
	@if [ -s $(BUILD)/$(1)/place_faults.rpt ]; then sed 's/^/fault: /' $(BUILD)/$(1)/place_faults.rpt; exit 1; fi
equiv-$(1): $(BUILD)/$(1)/equiv/pass
early-$(1):
	signoff run signoff/$(1).toml --early $$(EARLY_$(1))
check-floorplan-$(1): $(BUILD)/$(1)/7_place.odb
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $$(call layout,scripts/check_floorplan.tcl) 2>&1 | tee $(BUILD)/$(1)/check_floorplan.log
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition abstract and its timing view at each corner, one corner a session
VIEW_CORNERS := SS TT FF
view_role_SS := slow
view_role_TT := typical
view_role_FF := fast
$(BUILD)/raim_channel/abstract.sig: $(BUILD)/raim_channel/7_place.odb FORCE
	@$(call sign,$@,$(filter-out FORCE,$^) $(FLOW_COMMON) flow/abstract.tcl flow/liberty.tcl flow/constraints.tcl constraints/raim_channel.views.sdc $(SDC_SOURCES_raim_channel))
define view_rules
$(BUILD)/raim_channel/raim_channel_$(view_role_$(1)).lib $(if $(filter SS,$(1)),$(BUILD)/raim_channel/raim_channel.lef) &: $(BUILD)/raim_channel/abstract.sig
	CORNER=$(1) LEVEL=raim_channel BUILD_DIR=$(BUILD)/raim_channel THREADS=$(THREADS) SDC=constraints/raim_channel.views.sdc \
	  $$(call layout,flow/abstract.tcl) 2>&1 | tee $(BUILD)/raim_channel/abstract_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(corner))))
views: $(BUILD)/raim_channel/raim_channel.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/raim_channel/raim_channel_$(view_role_$(corner)).lib)

# Equivalence of the placed netlist with the RTL
$(BUILD)/%/equiv/pass: $(BUILD)/%/7_place.odb
	$(call equivalence,$*,$(BUILD)/$*/equiv,$(BUILD)/$*/placed.v,$(FILES_$*)) 2>&1 | tee $(BUILD)/$*/equiv.log

# Sign-off: lock, design and bench; the early checks of constraints and taps
bench:
	@status=0; for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench || status=1; done; exit $$status

EARLY_raim_channel := $(BUILD)/raim_channel/placed.def
EARLY_raim_top := $(BUILD)/raim_top/synth.v -D views=$(BUILD)/raim_channel
early-raim_channel: $(BUILD)/raim_channel/7_place.odb
early-raim_top: $(BUILD)/raim_top/synth.v views
early: $(foreach level,$(LEVELS),early-$(level))

# Layout pictures of the placed levels
BLOCKS_raim_channel :=
BLOCKS_raim_top := raim_channel
images: doc/images/raim_channel_placed.png doc/images/raim_top_placed.png
doc/images/%_placed.png: $(BUILD)/%/7_place.odb flow/image.py
	BUILD_DIR=$(BUILD)/$* BLOCKS="$(BLOCKS_$*)" IMAGE=$@ IMAGE_WIDTH=$(if $(filter raim_top,$*),1800,600) klayout -zz -r flow/image.py

# Continuous integration: run every part, two side by side, and fail if any part fails
CI_PARTS := bench place-raim_channel equiv-raim_channel early check-floorplan-raim_channel
ci:
	$(MAKE) -k -j2 $(CI_PARTS)

# Full flow: both levels to GDS and views, the partition first since the top reads its views, then sign-off of each
# and the project's own checks of the layouts; every part runs, and the target fails if any part fails
signoff: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds final-views-$(level))
	@status=0; \
	  signoff run signoff/raim_channel.toml || status=1; \
	  signoff run signoff/raim_top.toml || status=1; \
	  $(MAKE) --no-print-directory -k checks || status=1; \
	  exit $$status

# The project's own checks of the routed layouts, beside sign-off
OWN_CHECKS := xcheck scan-shift-raim_channel scan-shift-raim_top clock-check-raim_channel clock-check-raim_top \
  cell-mix-raim_top flat-timing switch-sim
.PHONY: checks
checks: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds final-views-$(level))
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS)

# Protocol models
ifneq ($(wildcard model/murphi/Makefile.inc),)
include model/murphi/Makefile.inc
model: model-murphi
else
model:
	@echo "model: model/murphi/Makefile.inc is missing" >&2
	@exit 1
endif
include flow/backend.mk
include scripts/checks.mk
include scripts/switch.mk

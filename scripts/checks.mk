# Project checks

CHECKS := $(BUILD)/checks
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODEL := tb/models/fakeram7_64x256.sv

.PHONY: xcheck $(foreach level,$(LEVELS),scan-shift-$(level))

# Scan shift of each routed level, on the netlist and chain order that are handed off: the clock tree stage reorders
# the chains and the routed repair edits the shift paths, so the placed netlist is not the one in the GDS. The
# partition's flops run on clk_fab and clk_scan alike in test mode
SCAN_CLOCKS_raim_channel := clk_scan clk_fab
SCAN_CLOCKS_raim_top := clk_scan
SCAN_RESETS := rst_fab_n rst_ch_n
SCAN_INPUTS_raim_channel := $(BUILD)/raim_channel/final.def
SCAN_INPUTS_raim_top := $(BUILD)/raim_top/final.def $(BUILD)/raim_channel/final.def
SCAN_OPTIONS_raim_channel :=
SCAN_OPTIONS_raim_top := --block $(BUILD)/raim_channel/final.v,$(BUILD)/raim_channel/scan_chains_cts.txt --model $(SRAM_MODEL)

define scan_shift_rules
scan-shift-$(1): $(SCAN_INPUTS_$(1))
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/$(1)/final.v --chains $(BUILD)/$(1)/scan_chains_cts.txt \
	  --cells $(CELL_MODELS) --work $(CHECKS)/scan_shift/$(1) $(SCAN_OPTIONS_$(1)) $(SCAN_SHIFT_OPTIONS) \
	  $(foreach clock,$(SCAN_CLOCKS_$(1)),--scan-clock $(clock)) $(foreach reset,$(SCAN_RESETS),--reset $(reset)) \
	  --simulate '$(call simulate_netlist,{files},{top})' 2>&1 | tee $(CHECKS)/scan_shift_$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rules,$(level))))

# Four-state reset check of the top's RTL, with the kit's models of the cells that the wrappers name
XCHECK_SEED := 1
XCHECK_RTL = $(FILES_raim_top)
XCHECK_CELLS = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)
xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@test -n "$(XCHECK_CELLS)" || { echo "xcheck: FAIL: no cell models in $(CELL_MODELS)" >&2; exit 1; }
	@for file in $(XCHECK_RTL) $(SRAM_MODEL) scripts/xcheck.sv; do \
	  test -f $$file || { echo "xcheck: FAIL: missing file $$file" >&2; exit 1; }; realpath $$file; done > $(CHECKS)/xcheck/files.f
	@printf '%s\n' $(XCHECK_CELLS) >> $(CHECKS)/xcheck/files.f
	$(call simulate_rtl,$(CHECKS)/xcheck/files.f,xcheck_tb,$(XCHECK_SEED)) 2>&1 | tee $(CHECKS)/xcheck/simulation.log
	@grep -q '^xcheck: PASS' $(CHECKS)/xcheck/simulation.log || { echo "xcheck: FAIL: no pass line in the log" >&2; exit 1; }

# Clock tree, cell mix and flat timing checks of the layouts, each a session of the layout tool
CHECK_MODES := ddr6400 ddr4800 scan_shift
CHECK_CORNERS := SS FF
check_scenes = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(1)-$(mode)-$(corner)))

# Stage of the top's layout: the routed one once it exists, else the placed one with estimated wires
TOP_STAGE := $(if $(wildcard $(BUILD)/raim_top/final.def),final,placed)
LAYOUT_STAGE_raim_channel := final
LAYOUT_STAGE_raim_top := $(TOP_STAGE)

.PHONY: flat-timing $(foreach level,$(LEVELS),clock-check-$(level) cell-mix-$(level) $(call check_scenes,clock-check-$(level))) \
  $(call check_scenes,flat-timing)

# Run one check in a session and keep its log; fail unless the log ends in the check's pass line
# $(call check_run,NAME,LOG,ENVIRONMENT,SCRIPT)
check_run = mkdir -p $(dir $(2)) && $(3) BUILD=$(BUILD) CHECKS=$(CHECKS) THREADS=$(THREADS) $(call check_session,$(4)) 2>&1 | tee $(2) | grep -E '^($(1)|timing|wire_estimate):' ; \
  tail -n 1 $(2) | grep -q '^$(1): PASS$$' || { echo "$(1): FAIL, see $(2)" >&2; exit 1; }

# Clock trees of each level at every mode and corner; make -j runs the scenes side by side, each on THREADS threads
define clock_check_rules
clock-check-$(1):
	@$$(MAKE) --no-print-directory -k $(call check_scenes,clock-check-$(1))
	@echo "clock_check: $(1): every mode and corner within the limits"
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),
clock-check-$(1)-$(mode)-$(corner):
	@$$(call check_run,clock_check,$(CHECKS)/clock/$(1)/$(mode)_$(corner).log,LEVEL=$(1) MODE=$(mode) CORNER=$(corner) TOP_STAGE=final,scripts/clock_check.tcl)
))
endef
$(foreach level,$(LEVELS),$(eval $(call clock_check_rules,$(level))))

# Threshold mix, utilization and channels of each level; the top's whole-block share needs the partition's counts
define cell_mix_rules
cell-mix-$(1): $(if $(filter raim_top,$(1)),cell-mix-raim_channel)
	@$$(call check_run,cell_mix,$(CHECKS)/cell_mix/$(1).log,LEVEL=$(1) LAYOUT_STAGE=$(LAYOUT_STAGE_$(1)),scripts/cell_mix.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call cell_mix_rules,$(level))))

# Flat timing of the top with every partition's routed netlist and wires, at every mode and corner
flat-timing:
	@$(MAKE) --no-print-directory -k $(call check_scenes,flat-timing)
	@echo "flat_timing: every mode and corner met"
$(CHECKS)/flat/raim_top_placed.spef: $(wildcard $(BUILD)/raim_top/placed.def) scripts/top_wire_estimate.tcl
	@$(call check_run,wire_estimate,$(CHECKS)/flat/wire_estimate.log,,scripts/top_wire_estimate.tcl)
define flat_timing_rules
flat-timing-$(1)-$(2): $(if $(filter placed,$(TOP_STAGE)),$(CHECKS)/flat/raim_top_placed.spef)
	@$$(call check_run,flat_timing,$(CHECKS)/flat/$(1)_$(2).log,LEVEL=raim_top MODE=$(1) CORNER=$(2) TOP_STAGE=$(TOP_STAGE),scripts/flat_timing.tcl)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_timing_rules,$(mode),$(corner)))))

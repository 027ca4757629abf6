# Project checks

CHECKS := $(BUILD)/checks
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODEL := tb/models/fakeram7_64x256.sv

.PHONY: xcheck $(foreach level,$(LEVELS),scan-shift-$(level))

# Scan shift of each placed level: the partition's flops run on clk_fab and clk_scan alike in test mode
SCAN_CLOCKS_raim_channel := clk_scan clk_fab
SCAN_CLOCKS_raim_top := clk_scan
SCAN_RESETS := rst_fab_n rst_ch_n
SCAN_INPUTS_raim_channel := $(BUILD)/raim_channel/7_place.odb
SCAN_INPUTS_raim_top := $(BUILD)/raim_top/7_place.odb $(BUILD)/raim_channel/7_place.odb
SCAN_OPTIONS_raim_channel :=
SCAN_OPTIONS_raim_top := --block $(BUILD)/raim_channel/placed.v,$(BUILD)/raim_channel/scan_chains.txt --model $(SRAM_MODEL)

define scan_shift_rules
scan-shift-$(1): $(SCAN_INPUTS_$(1))
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/$(1)/placed.v --chains $(BUILD)/$(1)/scan_chains.txt \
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

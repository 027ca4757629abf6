# Grade switch simulation

SWITCH := $(BUILD)/switch
SWITCH_SEEDS := 1 2
SWITCH_OPTIONS :=
SWITCH_TIMEOUT := 900
SWITCH_PARTITION_DIR := $(BUILD)/raim_channel
SWITCH_NETLIST := $(SWITCH_PARTITION_DIR)/final.v
SWITCH_ROUTED := $(SWITCH_PARTITION_DIR)/final.odb $(SWITCH_PARTITION_DIR)/final.spef

# Give SWITCH_SDF to time the netlist with that file instead of the one written from the routed layout
SWITCH_SDF :=

# The top's RTL without the partition's, the bench's models and driver, and the switch harness
SWITCH_RTL = $(filter-out rtl/channel/%,$(FILES_raim_top))
SWITCH_BENCH := tb/models/fakeram7_64x256.sv tb/raim_tb_if.sv tb/raim_tb_pkg.sv tb/raim_tb_port_copy.sv tb/raim_tb_bench.sv tb/raim_ddr5_model.sv
SWITCH_HARNESS := tb/switch/raim_switch_pkg.sv tb/switch/raim_switch_monitor.sv tb/switch/raim_channel.sv \
  tb/switch/raim_switch_tb.sv
SWITCH_SCOPES := $(foreach c,0 1 2 3 4 5 6 7,raim_switch_tb.dut.u_ch$(c).u_routed)

.PHONY: switch-sim

# The target takes the routed partition as it stands and never starts the layout flow, which takes hours
switch-sim:
	@for file in $(SWITCH_NETLIST) $(SWITCH_SDF) $(SWITCH_ROUTED) $(SWITCH_RTL) $(SWITCH_BENCH) \
	  $(SWITCH_HARNESS); do \
	  test -f $$file || { echo "switch-sim: FAIL: missing file $$file" >&2; exit 1; }; done
	@rm -rf $(SWITCH)/cells && mkdir -p $(SWITCH)/cells

	@# Write the routed partition's delays at SS and its channel clock sinks with the router's timer
	@echo "switch-sim: writing the SDF of the routed partition at SS and the list of its channel clock sinks"
	@LEVEL=raim_channel BUILD_DIR=$(SWITCH_PARTITION_DIR) THREADS=$(THREADS) SDF_FILE=$(SWITCH)/raim_channel_ss.sdf \
	  SINKS_FILE=$(SWITCH)/clock_sinks.txt $(call layout,tb/switch/write_sdf.tcl) > $(SWITCH)/sdf.log 2>&1 \
	  && grep -q '^switch sdf: done' $(SWITCH)/sdf.log \
	  || { tail -20 $(SWITCH)/sdf.log; echo "switch-sim: FAIL: no SDF or sink list written" >&2; exit 1; }
	@grep '^switch sdf: [0-9]' $(SWITCH)/sdf.log

	@# Bind a pulse monitor to one sink of every channel clock net
	@awk 'BEGIN { print "// Channel clock sink monitors" } \
	  NF == 2 { instance = $$1; sub(/\/[^\/]*$$/, "", instance); pin = $$1; sub(/.*\//, "", pin); \
	    printf "bind raim_channel_routed raim_switch_monitor #(.PIN(\"%s on %s\"), .LISTED(0)) u_sink_monitor_%d (.clock(\\%s .%s));\n", \
	      $$1, $$2, NR, instance, pin }' $(SWITCH)/clock_sinks.txt > $(SWITCH)/sink_monitors.sv
	@test $$(grep -c '^bind' $(SWITCH)/sink_monitors.sv) -gt 100 || { echo "switch-sim: FAIL: too few channel clock nets" >&2; exit 1; }

	@# Rename the netlist's module, so that the harness's wrapper can take the partition's name, and its SDF cell
	@echo "switch-sim: preparing the netlist $(SWITCH_NETLIST) and the cell models"
	sed '0,/^module raim_channel (/s//module raim_channel_routed (/' $(SWITCH_NETLIST) > $(SWITCH)/raim_channel_routed.v
	sed '0,/(CELLTYPE "raim_channel")/s//(CELLTYPE "raim_channel_routed")/' \
	  $(if $(SWITCH_SDF),$(SWITCH_SDF),$(SWITCH)/raim_channel_ss.sdf) > $(SWITCH)/raim_channel_routed.sdf
	@grep -q '^module raim_channel_routed (' $(SWITCH)/raim_channel_routed.v || { echo "switch-sim: FAIL: no module raim_channel in the netlist" >&2; exit 1; }

	@# Copy the kit's RVT models once for each threshold flavour, since the kit has models of its RVT cells only
	@for file in $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODELS)/empty.v; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(SWITCH)/cells/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	@test -n "$(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)" || { echo "switch-sim: FAIL: no cell models in $(CELL_MODELS)" >&2; exit 1; }
	@printf '%s\n' $(SWITCH_RTL) $(SWITCH_BENCH) $(SWITCH_HARNESS) $(SWITCH)/sink_monitors.sv $(SWITCH)/raim_channel_routed.v \
	  $(SWITCH)/cells/*.v > $(SWITCH)/files.f

	@# Run each seed, which sets the clocks' phases and the traffic, and fail unless every one passes
	@# The timing check report counts in femtoseconds, the harness's precision.
	@status=0; for seed in $(SWITCH_SEEDS); do \
	  echo "switch-sim: seed $$seed"; start=$$(date +%s); \
	  timeout $(SWITCH_TIMEOUT) $(call simulate_timed,$(SWITCH)/files.f,raim_switch_tb,$(foreach scope,$(SWITCH_SCOPES),$(call sdf_annotation,$(scope),$(SWITCH)/raim_channel_routed.sdf)),$(SWITCH)/timing_checks_$$seed.txt) \
	    +seed=$$seed $(SWITCH_OPTIONS) > $(SWITCH)/seed_$$seed.log 2>&1; \
	  grep -E '^\[|^ERROR|^FIGURE|^SWITCH|^BENCH|^switch pulses: (partition|.*FAIL)' $(SWITCH)/seed_$$seed.log | grep -v ' progress,'; \
	  echo "switch-sim: seed $$seed took $$(( $$(date +%s) - start )) s"; \
	  grep -q '^SWITCH PASS' $(SWITCH)/seed_$$seed.log || { echo "switch-sim: seed $$seed FAIL"; status=1; }; \
	  release=$$(sed -n 's/^\[\([0-9.]*\) ns\] resets released$$/\1/p' $(SWITCH)/seed_$$seed.log | head -1); \
	  if [ -f $(SWITCH)/timing_checks_$$seed.txt ] && [ -n "$$release" ]; then \
	    echo "switch-sim: timing check violations after the resets' release at $$release ns, by register, with the first one's time in ns (reported only)"; \
	    awk -F'\t' -v release=$$release 'NR > 1 && $$1 / 1e6 > release { name = $$2; \
	      sub(/^raim_switch_tb[.]dut[.]u_ch[0-9][.]u_routed[.]/, "", name); gsub(/\[[0-9]+\]/, "[]", name); \
	      key = $$4 " " name; count[key]++; if (!(key in first) || $$1 < first[key]) first[key] = $$1 } \
	      END { for (key in count) printf "switch-sim:   %6d %s %.1f\n", count[key], key, first[key] / 1e6 }' \
	      $(SWITCH)/timing_checks_$$seed.txt | sort -k2,2nr | head -20; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "switch-sim: PASS, seeds $(SWITCH_SEEDS)"; else echo "switch-sim: FAIL"; fi; exit $$status

# Tool commands and options

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
SIM := poppy

# Synthesis: the script, its threads and the modules kept apart at each level
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4
SYNTH_KEEP_raim_channel := raim_xfifo* raim_ch_fabric raim_dram_seq raim_ch_write_data raim_secded_enc raim_secded_dec \
  raim_dfi raim_ch_read_return raim_clk_mux raim_clk_gate raim_sync
SYNTH_KEEP_raim_top := raim_fabric_port raim_stripe_map raim_gf_array raim_write_engine raim_rebuild_seq \
  raim_read_track raim_reset_ctrl raim_channel_bus raim_sram_64x256 raim_clk_test_mux raim_sync
SYNTH_BLACKBOX_raim_channel :=
SYNTH_BLACKBOX_raim_top := raim_channel

# $(call synthesize,LEVEL,OUT,SDC,FILES)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) top=$(1) out=$(2) "sdc=$(3)" "files=$(4)" "blackbox=$(SYNTH_BLACKBOX_$(1))" \
  "keep=$(SYNTH_KEEP_$(1))" threads=$(SYNTH_THREADS)

# Layout: a stage script in the router's Tcl, $(call layout,SCRIPT)
layout = $(PNR) -exit $(1)

# Equivalence of the placed netlist with the RTL: reference, job and proof in FOLDER
# $(call equivalence,LEVEL,FOLDER,NETLIST,FILES)
EQCHECK_SCRIPT := tools/eqcheck_job.tcl
EQCHECK_WALL := 1500
equivalence = tclsh $(EQCHECK_SCRIPT) level=$(1) folder=$(2) netlist=$(3) "files=$(4)" \
  "blackbox=$(SYNTH_BLACKBOX_$(1))" wall=$(EQCHECK_WALL) threads=$(SYNTH_THREADS)

# Simulation: a netlist from X without the cells' timing, $(call simulate_netlist,FILELIST,TOP), and RTL in
# four states, $(call simulate_rtl,FILELIST,TOP,SEED)
SIM_THREADS := 4
simulate_netlist = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) -f $(1) --top $(2)
simulate_rtl = $(SIM) sim --timescale 1ns/1ps --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)

# Checks of the layouts: a timing or layout session in the router's Tcl, $(call check_session,SCRIPT)
check_session = $(PNR) -exit $(1)

# Simulation of a netlist with its cells' timing: $(call simulate_timed,FILELIST,TOP,ANNOTATIONS,CHECK_REPORT), where
# ANNOTATIONS holds one $(call sdf_annotation,SCOPE,SDF) for each timed instance. The late values of the SDF are taken,
# and timing checks are written to CHECK_REPORT without turning the flops' values unknown.
sdf_annotation = -sdf max:$(1)=$(2)
simulate_timed = $(SIM) sim --timescale 1ns/1ps --threads $(SIM_THREADS) -sdf_mtm max $(3) +no_notifier -tchk_report $(4) \
  -f $(1) --top $(2)

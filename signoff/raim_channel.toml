# raim_channel: sign-off of the channel partition
include = "signoff/raim_channel.limits.toml"
design = "designs/raim_channel.json"

# The flow's build folder; a trial run names another with -D build=FOLDER
[vars]
build = "build/raim_channel"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes, the main one first
[[mode]]
name = "ddr6400"
sdc = ["constraints/raim_channel.ddr6400.sdc"]

[[mode]]
name = "ddr4800"
sdc = ["constraints/raim_channel.ddr4800.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/raim_channel.scan_shift.sdc"]

# Port budgets, from the mean clock arrival at the partition's registers
[[timing.port]]
name = ["ch_*"]
input_ns = [0.040, 0.600]
output_ns = [0.0, 0.560]

# The PHY's windows are absolute, so both grades keep the same budget; the outputs hold 70 ps past the mean and the
# inputs 50 ps before it, because the top times them against a virtual clock at the mean over every partition's
# registers, with the derates and no common-path credit. The outputs drive 35 fF: the top's wires to its ports,
# about 23 fF, and the ports' 10 fF
[[timing.port]]
name = ["dfi_*"]
input_ns = [-0.050, 0.500]
output_ns = [-0.070, 0.560]
load_ff = 35.0

# Scan ports take 30% of the period of the clock that shifts their chain; the inputs hold 50 ps before the mean,
# which is at most -0.5% of each period (10 ns in scan shift)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [-0.5, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["dfi_rddata_valid[1]", "dfi_rddata_valid[2]", "dfi_rddata_valid[3]"]
reason = "the partition reads bit 0 of the PHY's read-data valid, whose four bits are equal by the specification"

[[allow]]
what = "unread_input"
names = ["ch_cfg_data[29]", "ch_cfg_data[30]", "ch_cfg_data[31]"]
reason = "no timing word has a field above bit 28, and the specification ignores the bits outside the fields"

# Scan is stitched into the layout, behind ports that the RTL declares
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and functional use holds scan_en and test_mode low"

# Crossings between clk_fab, the channel clock and the mux's sources
[[crossing]]
scheme = "synchroniser"
from = ["u_xfifo_req.visible_gray", "u_xfifo_wr.visible_gray", "u_xfifo_rd.visible_gray", "u_xfifo_cfg.visible_gray",
        "u_xfifo_wr.read_gray", "u_xfifo_rd.read_gray", "u_dram_seq.read_retired_gray"]
reason = "FIFO pointers and the retired-read count cross in Gray code, one bit a cycle, into synchronizers of two or three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_dram_seq.init_done", "u_dram_seq.ready", "u_dram_seq.grade", "u_dram_seq.change_active"]
to = ["u_fabric.u_state_sync.first_stage"]
reason = "the memory side's state flags reach the fabric side's status through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fab_reset_sync.last_stage", "rst_ch_n"]
to = ["u_fabric_up_sync.first_stage", "u_channel_up_sync.first_stage"]
reason = "each side learns that the other side's reset has ended through a synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.enable_a_low", "u_clk_mux.enable_b_low", "u_clk_mux.enable_scan_low", "u_dram_seq.select_b"]
reason = "the clock mux's handshake: each source's enable and the grade select reach the other sources through synchronizers"

# Two registers sample FIFO words unqualified: they load in every cycle, so with the FIFO empty they take the
# entry that the other clock writes next while it changes, and a valid flag of their own qualifies the data
[[crossing]]
scheme = "other"
from = ["u_xfifo_rd.*word"]
to = ["u_fabric.ch_rd_data*"]
reason = "sampled unqualified: ch_rd_data loads the read FIFO's word in every cycle, and ch_rd_valid, which follows the synchronized write pointer, qualifies it at the port"

[[crossing]]
scheme = "other"
from = ["u_xfifo_wr.*word"]
to = ["u_write_data.half_data*"]
reason = "sampled unqualified: half_data loads the write FIFO's word in every cycle, and dfi_wrdata_en qualifies it and dfi_wrdata, which is loaded from it"

[[crossing]]
scheme = "qualified"
from = ["u_xfifo_req.*word", "u_xfifo_rd.*word", "u_xfifo_cfg.*word"]
to = ["u_dram_seq.*", "u_fabric.ch_rd_id*", "u_fabric.ch_rd_status*"]
reason = "the other registers load FIFO words only at entries that the synchronized write pointer has passed, so the words are held while read"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_ch_n"]
to = ["u_clk_mux.enable_a", "u_clk_mux.enable_b", "u_clk_mux.enable_scan", "u_clk_mux.enable_a_low", "u_clk_mux.enable_b_low",
      "u_clk_mux.enable_scan_low"]
reason = "the clock mux's enables clear at once on a channel reset and load 0 until their run synchronizers release, so the raw release meets an input that already equals the reset value"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n", "rst_ch_n"]
reason = "each reset is asserted at once and released through a synchronizer in each domain that it clears"

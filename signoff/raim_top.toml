# raim_top: sign-off of the top level, with eight raim_channel partitions and ten SRAMs
include = "signoff/raim_top.limits.toml"
design = "design.json"

# The flow's build folders; a trial run names others with -D build=FOLDER -D partition=FOLDER, and an early run the
# partition's placed views with -D views=FOLDER
[vars]
build = "build/raim_top"
partition = "build/raim_channel"
views = "build/raim_channel/views"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes, the main one first
[[mode]]
name = "ddr6400"
sdc = ["constraints/raim_top.ddr6400.sdc"]

[[mode]]
name = "ddr4800"
sdc = ["constraints/raim_top.ddr4800.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/raim_top.scan_shift.sdc"]

# In shift every register runs on clk_scan, and the functional ports keep their budgets against it
[[timing.port]]
name = ["fab_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["dfi_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

# Scan ports take 30% of the period of the clock that shifts their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# SRAM, with typical timing only
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

# Channel partition, hardened at its own level
[[macro]]
name = "raim_channel"
lef = "$views/raim_channel.lef"
gds = "$partition/final.gds"
lib = { slow = "$views/raim_channel_slow.lib", typical = "$views/raim_channel_typical.lib", fast = "$views/raim_channel_fast.lib" }
model = [
  "rtl/channel/raim_channel_pkg.sv",
  "rtl/common/raim_sync.sv",
  "rtl/common/raim_clk_gate.sv",
  "rtl/common/raim_clk_mux.sv",
  "rtl/channel/raim_xfifo.sv",
  "rtl/channel/raim_ch_fabric.sv",
  "rtl/channel/raim_dram_seq.sv",
  "rtl/channel/raim_ch_write_data.sv",
  "rtl/channel/raim_secded_enc.sv",
  "rtl/channel/raim_dfi.sv",
  "rtl/channel/raim_secded_dec.sv",
  "rtl/channel/raim_ch_read_return.sv",
  "rtl/channel/raim_channel.sv",
]

# Scan is stitched into the layout, behind ports that the RTL declares
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and functional use holds scan_en and test_mode low"

# Crossings: the top runs on the fabric root clock alone, so only its reset pins and the partitions' boundary cross
[[crossing]]
scheme = "synchroniser"
from = ["rst_fab_n", "rst_ch_n"]
to = ["u_reset_ctrl.u_sync_fab.first_stage", "u_reset_ctrl.g_sync_channel*.u_sync_channel.first_stage"]
reason = "the reset controller samples every reset pin as data through a synchronizer to see which resets are low"

[[crossing]]
scheme = "other"
from = ["rst_ch_n"]
to = ["u_ch*.rst_ch_n"]
reason = "each partition clears its memory side at once and releases it through synchronizers of its own, which the partition's crossing check covers"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
reason = "the fabric reset is asserted at once and released through the reset controller's synchronizer"

[power]
workload = "test=workload"

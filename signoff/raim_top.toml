# raim_top: sign-off of the top level, with eight raim_channel partitions and ten SRAMs
include = "signoff/raim_top.limits.toml"
design = "design.json"

# The top reads about 180,000 cells flat with eight partitions and ten SRAMs, so every tool gets three times its time
patience = 3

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

# Feed points on the M9 straps under the bump array (43.2 um pitch, VDD and VSS alternating, 16 um pads) that the
# grid stage lists in power_sources.toml; a new outline needs them listed again
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 39.960, 29.160],
  ["M9", 126.360, 29.160],
  ["M9", 212.760, 29.160],
  ["M9", 299.160, 29.160],
  ["M9", 385.560, 29.160],
  ["M9", 471.960, 29.160],
  ["M9", 558.360, 29.160],
  ["M9", 644.760, 29.160],
  ["M9", 731.160, 29.160],
  ["M9", 817.560, 29.160],
  ["M9", 903.960, 29.160],
  ["M9", 83.160, 72.360],
  ["M9", 169.560, 72.360],
  ["M9", 255.960, 72.360],
  ["M9", 342.360, 72.360],
  ["M9", 428.760, 72.360],
  ["M9", 515.160, 72.360],
  ["M9", 601.560, 72.360],
  ["M9", 687.960, 72.360],
  ["M9", 774.360, 72.360],
  ["M9", 860.760, 72.360],
  ["M9", 947.160, 72.360],
  ["M9", 39.960, 115.560],
  ["M9", 126.360, 115.560],
  ["M9", 212.760, 115.560],
  ["M9", 299.160, 115.560],
  ["M9", 385.560, 115.560],
  ["M9", 471.960, 115.560],
  ["M9", 558.360, 115.560],
  ["M9", 644.760, 115.560],
  ["M9", 731.160, 115.560],
  ["M9", 817.560, 115.560],
  ["M9", 903.960, 115.560],
  ["M9", 83.160, 158.760],
  ["M9", 169.560, 158.760],
  ["M9", 255.960, 158.760],
  ["M9", 342.360, 158.760],
  ["M9", 428.760, 158.760],
  ["M9", 515.160, 158.760],
  ["M9", 601.560, 158.760],
  ["M9", 687.960, 158.760],
  ["M9", 774.360, 158.760],
  ["M9", 860.760, 158.760],
  ["M9", 947.160, 158.760],
]
sources.VSS = [
  ["M9", 93.960, 29.160],
  ["M9", 180.360, 29.160],
  ["M9", 266.760, 29.160],
  ["M9", 353.160, 29.160],
  ["M9", 439.560, 29.160],
  ["M9", 525.960, 29.160],
  ["M9", 612.360, 29.160],
  ["M9", 698.760, 29.160],
  ["M9", 785.160, 29.160],
  ["M9", 871.560, 29.160],
  ["M9", 957.960, 29.160],
  ["M9", 50.760, 72.360],
  ["M9", 137.160, 72.360],
  ["M9", 223.560, 72.360],
  ["M9", 309.960, 72.360],
  ["M9", 396.360, 72.360],
  ["M9", 482.760, 72.360],
  ["M9", 569.160, 72.360],
  ["M9", 655.560, 72.360],
  ["M9", 741.960, 72.360],
  ["M9", 828.360, 72.360],
  ["M9", 914.760, 72.360],
  ["M9", 93.960, 115.560],
  ["M9", 180.360, 115.560],
  ["M9", 266.760, 115.560],
  ["M9", 353.160, 115.560],
  ["M9", 439.560, 115.560],
  ["M9", 525.960, 115.560],
  ["M9", 612.360, 115.560],
  ["M9", 698.760, 115.560],
  ["M9", 785.160, 115.560],
  ["M9", 871.560, 115.560],
  ["M9", 957.960, 115.560],
  ["M9", 50.760, 158.760],
  ["M9", 137.160, 158.760],
  ["M9", 223.560, 158.760],
  ["M9", 309.960, 158.760],
  ["M9", 396.360, 158.760],
  ["M9", 482.760, 158.760],
  ["M9", 569.160, 158.760],
  ["M9", 655.560, 158.760],
  ["M9", 741.960, 158.760],
  ["M9", 828.360, 158.760],
  ["M9", 914.760, 158.760],
]

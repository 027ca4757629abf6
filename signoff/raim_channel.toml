# raim_channel: sign-off of the channel partition
include = "signoff/raim_channel.limits.toml"
design = "designs/raim_channel.json"

[files]
synth = "build/raim_channel/synth.v"
def = "build/raim_channel/final.def"
gds = "build/raim_channel/final.gds"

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
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]

# The PHY's windows are absolute, so both grades keep the same budget
[[timing.port]]
name = ["dfi_*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

# Scan ports take 30% of the period of the clock that shifts their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan is stitched into the layout, behind ports that the RTL declares
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and functional use holds scan_en and test_mode low"

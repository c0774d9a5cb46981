include = "signoff/ddc_channel.limits.toml"
design = "designs/ddc_channel.json"
patience = 2

# The kit's extra rules are left out, as a release of over 10,000 cells leaves them out; with them the
# deck's time grows past an hour on a die of this size (the command prints this on every run).
[decks]
extra_rules = false
density = true

[files]
synth = "build/ddc_channel/1_synth.v"
odb = "build/ddc_channel/final.odb"
gds = "build/ddc_channel/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ddc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ddc_channel_shift.sdc"]

# port budgets, derived from the top's in the specification's port budgets section
[[timing.port]]
name = "adc_*"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "rst_sample_n"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "rst_sample_n"
modes = ["shift"]
input_ns = [0.0, 11.1]

[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 1.6]

[[timing.port]]
name = "gate"
input_ns = [0.0, 1.6]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 1.6]

[[timing.port]]
name = "bus_*"
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.1]

# the register file takes the bus answer of every channel at the top's east edge
[[timing.port]]
name = "bus_ack"
output_ns = [0.0, 6.9]

[[timing.port]]
name = "bus_rdata"
output_ns = [0.0, 6.9]

[[timing.port]]
name = "out*"
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 11.1]
output_ns = [0.0, 11.1]

[[timing.port]]
name = "scan_out*"
load_ff = 195

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 125

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the four chains are stitched after global placement, so only the layout has them"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset synchronizer that test_mode bypasses is at the top, and the pin keeps the channel's test interface equal to the top's"

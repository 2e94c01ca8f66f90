# Dandong-OBC tile: implementation settings
include = "signoff/obc_tile.limits.toml"
design = "designs/obc_tile.json"

[files]
synth = "build/obc_tile/1_synth.v"
odb = "build/obc_tile/6_final.odb"
gds = "build/obc_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/obc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obc_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[power]
workload = "test=random,seed=1"

# Tile port budgets, derived from the top's side of each path (see the tile's functional SDC):
# feeder registers drive the ray, valid, clock request and reset, the banks drive the box words
# and the feeders' receive registers take the results.
[[timing.port]]
name = ["in_ray*", "in_valid", "clk_en", "rst_n"]
input_ns = [0.02, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["in_box*"]
input_ns = [0.19, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_valid", "out_hit", "out_entry*"]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.02, 0.25]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In shift scan_en is held at 1 on the scan flops only, so the port reaches the clock gates'
# SE pins and takes the scan inputs' budget.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.02, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "scan_en"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["clk"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"

# Dandong-OBC top: implementation settings
include = "signoff/obc_top.limits.toml"
design = "designs/obc_top.json"
patience = 4

[files]
synth = "build/obc_top/1_synth.v"
odb = "build/obc_top/6_final.odb"
gds = "build/obc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/obc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "obc_tile"
lef = "build/obc_top/tile/obc_tile.lef"
gds = "build/obc_tile/6_final.gds"
lib = { slow = "build/obc_top/tile/obc_tile_SS.lib", typical = "build/obc_top/tile/obc_tile_TT.lib", fast = "build/obc_top/tile/obc_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# The registers use pwdata bits 0 and 1 only: the interface's APB registers section says that
# bits not listed read 0 and ignore writes.
[[allow]]
what = "unread_input"
names = ["pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]",
  "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]",
  "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]",
  "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]",
  "pwdata[30]", "pwdata[31]"]
reason = "the APB registers have no bits above bit 1, and bits not listed ignore writes"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["accept_enable_apb_reg", "count_enable_apb_reg", "snap_req_apb_reg", "u_cdc.ack_q_reg", "u_cdc.ready_q_reg"]
reason = "single control bits and the snapshot handshake's request, acknowledge and ready levels, each into a two-flop obc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_q[*]_reg"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.stage_q[*]_reg"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["snap_data[*]_reg"]
to = ["u_apb.copy_q[*]_reg"]
reason = "the snapshot word is held while the APB side copies it, after the synchronized acknowledge shows a completed handshake"

[power]
workload = "test=workload"

# Scan ports have no budget in the specification. We give them 100 ps outside the block in
# func and 2 ns in shift, and the clock, reset and test inputs the specification's driver.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

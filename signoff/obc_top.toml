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
lef = "build/obc_tile/views/obc_tile.lef"
gds = "build/obc_tile/6_final.gds"
lib = { slow = "build/obc_tile/views/obc_tile_SS.lib", typical = "build/obc_tile/views/obc_tile_TT.lib", fast = "build/obc_tile/views/obc_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[power]
workload = "test=workload"

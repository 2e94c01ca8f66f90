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
workload = "test=random +seed=1"

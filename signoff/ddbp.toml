include = "signoff/ddbp.limits.toml"
design = "designs/ddbp.json"

[files]
synth = "build/ddbp/results/asap7/ddbp/base/1_2_yosys.v"
odb = "build/ddbp/results/asap7/ddbp/base/6_final.odb"
gds = "build/ddbp/results/asap7/ddbp/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "ddbp_tile"
lef = "build/views/ddbp_tile.lef"
gds = "build/views/ddbp_tile.gds"
lib = { slow = "build/views/ddbp_tile_slow.lib", typical = "build/views/ddbp_tile_typical.lib", fast = "build/views/ddbp_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ddbp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddbp_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

include = ["signoff/ddbp_tile.limits.toml", "signoff/ddbp_tile.power.toml"]
design = "designs/ddbp_tile.json"

[files]
synth = "build/ddbp_tile/results/asap7/ddbp_tile/base/1_2_yosys.v"
odb = "build/ddbp_tile/results/asap7/ddbp_tile/base/6_final.odb"
gds = "build/ddbp_tile/results/asap7/ddbp_tile/base/6_final.gds"

# Tile budgets: a top-to-tile flight may take 60% of the period, so each side
# of the pin gets 600 ps from its own register.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ddbp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddbp_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

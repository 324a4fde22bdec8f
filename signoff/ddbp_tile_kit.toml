include = ["signoff/ddbp_tile.limits.toml", "signoff/ddbp_tile.power.toml"]
design = "designs/ddbp_tile.json"

[files]
synth = "build/ddbp_tile/results/asap7/ddbp_tile/base/1_2_yosys.v"
odb = "build/ddbp_tile/results/asap7/ddbp_tile/kit/6_final.odb"
gds = "build/ddbp_tile/results/asap7/ddbp_tile/kit/6_final.gds"

# The kit ECO swaps the banned XOR2 and XNOR2 cells for their x2 and repairs
# the closed tile. Its function, ports and outline are those of the closed tile.
[frozen]
start = "build/ddbp_tile/results/asap7/ddbp_tile/base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "placement"]
reason = "the kit update changes cells and wires only; the top places the tile by its closed pins and outline"

# UPDATED KIT
# Liberty with the banned cells marked dont_use, and extraction rules with the
# capacitance of M2 to M5 raised by 10% (make kit-update)
[[corner]]
name = "SS"
role = "slow"
lib = "build/kit/lib/*_SS_nldm_*.lib*"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = "build/kit/lib/*_TT_nldm_*.lib*"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = "build/kit/lib/*_FF_nldm_*.lib*"
rcx = "build/kit/rcx_patterns.rules"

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

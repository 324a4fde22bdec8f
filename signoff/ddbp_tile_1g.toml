# The 1.0 GHz grade of the tile. The top of the grade keeps 1.3's grid, so the
# landings of its M7 straps on the tile are those of 1.3.
include = ["signoff/ddbp_tile_1g.limits.toml", "signoff/ddbp_tile.power.toml"]
design = "designs/ddbp_tile_1g.json"

[vars]
tile_variant = "base"

[files]
synth = "build/ddbp_tile_1g/results/asap7/ddbp_tile_1g/base/1_2_yosys.v"
odb = "build/ddbp_tile_1g/results/asap7/ddbp_tile_1g/$tile_variant/6_final.odb"
gds = "build/ddbp_tile_1g/results/asap7/ddbp_tile_1g/$tile_variant/6_final.gds"

# UPDATED KIT
# Built and judged on the updated kit from synthesis: Liberty with the banned
# cells marked dont_use, and extraction rules with the capacitance of M2 to M5
# raised by 10% (make kit-update)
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

# Power on the workload at TT with the SRAM ports clocked only when accessed,
# at 1.1's energy a view
[[goal]]
figure = "power_mw"
max = 57.5

# Tile budgets: a top-to-tile flight may take 60% of the 1.0 ns period, which
# leaves the tile 400 ps from its pin to its register.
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
sdc = ["constraints/ddbp_tile_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddbp_tile_1g_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

# A clock gate held open leaves every output as it was, so the wrapper's
# assertion on each port clock edge must fail the bench.
[[fault]]
patch = "tests/faults/port_gate_open.patch"
build = "make grade-source"
fails = "bench"

include = ["signoff/ddbp.limits.toml", "signoff/ddbp.power.toml"]
design = "designs/ddbp.json"

[files]
synth = "build/ddbp/results/asap7/ddbp/base/1_2_yosys.v"
odb = "build/ddbp/results/asap7/ddbp/base/6_final.odb"
gds = "build/ddbp/results/asap7/ddbp/base/6_final.gds"

# Budgets the specification sets beyond the locked ones.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "lite_phase"
modes = ["func"]
input_ns = [0.0, 0.500]

# A scan_out bit is not read outside the block in func, so it has 100 ps.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

# The lockup latch between each chain's top segment and its tile chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain crosses from the top's clock tree into a tile's; transparent while the clock is low"

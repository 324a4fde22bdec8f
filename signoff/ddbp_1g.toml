include = ["signoff/ddbp_1g.limits.toml", "signoff/ddbp.power.toml"]
design = "designs/ddbp_1g.json"

# The 1.0 GHz grade of the top, from the RTL of release 1.3's metal change.
# The closed top is the flow's result after the closing ECO (flow/eco.mk).
[files]
synth = "build/ddbp_1g/results/asap7/ddbp_1g/base/1_2_yosys.v"
odb = "build/ddbp_1g/results/asap7/ddbp_1g/eco/6_final.odb"
gds = "build/ddbp_1g/results/asap7/ddbp_1g/eco/6_final.gds"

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
max = 470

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
lef = "build/views_1g/ddbp_tile.lef"
gds = "build/views_1g/ddbp_tile.gds"
lib = { slow = "build/views_1g/ddbp_tile_slow.lib", typical = "build/views_1g/ddbp_tile_typical.lib", fast = "build/views_1g/ddbp_tile_fast.lib" }
report = "build/signoff/ddbp_tile_1g/report.json"

[[mode]]
name = "func"
sdc = ["constraints/ddbp_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddbp_1g_shift.sdc"]

# A tile's scan inputs come from the top's lockup latches after stitching and
# from the scan_in ports before it. The tile ignores them with scan_en low,
# which its own equivalence check proves.
[[inserted]]
hold = { scan_en = 0, "ddbp_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, through a lockup latch into each tile chain"

# The lockup latch between each chain's top segment and its tile chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain crosses from the top's clock tree into a tile's; transparent while the clock is low"

# The interface ignores address bits 1:0, and no writable register field lies
# above bit 3, so only the first byte's strobe is read.
[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
  "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]",
  "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]",
  "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
  "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
  "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
  "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
  "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
  "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"
]
reason = "address bits 1:0 are ignored and no writable register field lies above bit 3 (interface note, Registers)"

# Every response is OKAY (interface note, AXI4-Lite).
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register file answers every access with OKAY"

# A clock gate held open leaves every output as it was, so the wrapper's
# assertion on each port clock edge must fail the bench.
[[fault]]
patch = "tests/faults/port_gate_open.patch"
build = "make grade-source"
fails = "bench"

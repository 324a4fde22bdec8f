include = ["signoff/ddbp.limits.toml", "signoff/ddbp.power.toml"]
design = "designs/ddbp_metal.json"

# Release 1.3: the top of release 1.2 with CTRL.HALT and revision 0x02 made
# in metal alone (flow/metal.mk). The design file names the patched copy of
# the RTL and testbench, and synth is that copy synthesized by the flow.
[files]
synth = "build/ddbp/results/asap7/ddbp/metal_rtl/1_2_yosys.v"
odb = "build/ddbp/results/asap7/ddbp/metal/6_final.odb"
gds = "build/ddbp/results/asap7/ddbp/metal/6_final.gds"

# Every cell of 1.2's final top keeps its master and place, fillers too, and
# only spares change their connections. The power layers M8 and M9 keep
# every shape.
[frozen]
start = "build/ddbp/results/asap7/ddbp/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]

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

# Power on the workload at TT with the SRAM ports clocked only when accessed
[[goal]]
figure = "power_mw"
max = 425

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
build = "make metal-source"
fails = "bench"

source /opt/signoff/sdc.tcl

# VIEW STREAM
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports {view_tdata[*] view_tvalid view_tlast}]
set_input_delay {*}$outside -max 450 [get_ports {view_tdata[*] view_tvalid view_tlast}]
set_output_delay {*}$outside -min 0 [get_ports view_tready]
set_output_delay {*}$outside -max 450 [get_ports view_tready]

# PATCH STREAM
set_input_delay {*}$outside -min 0 [get_ports patch_tready]
set_input_delay {*}$outside -max 500 [get_ports patch_tready]
set_output_delay {*}$outside -min 0 [get_ports {patch_tdata[*] patch_tvalid patch_tlast}]
set_output_delay {*}$outside -max 500 [get_ports {patch_tdata[*] patch_tvalid patch_tlast}]

# CORE CONTROL
set_input_delay {*}$outside -min 0 [get_ports {rst_n lite_phase}]
set_input_delay {*}$outside -max 500 [get_ports {rst_n lite_phase}]

# SCAN PORTS
# In func the chain ends carry functional registers. The inputs get the patch
# stream's budget. A scan_out bit comes straight from a tile chain, up to
# 300 um away, and is not read outside the block in func, so it gets 100 ps.
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]

# TEST INPUTS
# scan_en and test_mode are timed against the shift clock alone, because
# both sign-off modes hold them constant in func and they change only while
# the chains shift. At 1.0 ns they would otherwise be the worst paths into
# the far tiles. They stay free, so that no clock gate has its test enable
# tied high during repair, and keep their hold checks.
set shift_outside [at_mean_arrival shift_clk]
set_input_delay {*}$shift_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$shift_outside -max 500 [get_ports {scan_en test_mode}]

# AXI4-LITE
set lite_outside [at_mean_arrival lite_clk]
set lite_inputs [get_ports {s_axil_aresetn s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_input_delay {*}$lite_outside -max 1100 $lite_inputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs
set_output_delay {*}$lite_outside -max 1100 $lite_outputs

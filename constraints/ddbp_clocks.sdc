# CORE CLOCK
create_clock -name clk -period $::ddbp_period [get_ports clk]

# LITE CLOCK
# In func the gate passes every second core edge, so lite_clk rises at core
# edges 1 and 5 and falls at edge 2 of each pair of core cycles. In shift the
# gate's test enable holds it open, and its registers run on clk.
if {$::ddbp_lite} {
  create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_reset.u_lite_gate.u_cell/GCLK]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SLEW
# Repair and sign-off hold every pin to 95% of the kit's 320 ps, which leaves
# room for a later ECO on the routed top.
set_max_transition 304 [current_design]

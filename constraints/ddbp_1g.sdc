set ::ddbp_period 1000
set ::ddbp_lite 1

# The flow reads a copy of this file in its results folder. The files it
# sources are then found beside the original, which SDC_FILE names.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints ddbp_clocks.sdc]]} {
  set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints ddbp_clocks.sdc]

# SHIFT CLOCK
# The clock port at the 100 MHz shift rate, never together with clk. The lite
# clock is named again with clk as its master, since the port now carries two.
create_clock -name shift_clk -period 10000 -add [get_ports clk]
create_generated_clock -name lite_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
  [get_pins u_clock_reset.u_lite_gate.u_cell/GCLK]
set_clock_groups -physically_exclusive -group {clk lite_clk} -group shift_clk
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORT BUDGETS
# Those of 1.3, with the test inputs on the shift clock
source [file join $constraints ddbp_1g_ports.sdc]

# LITE HOLD
# The flow times both corners in one session, where OpenSTA gives lite_clk
# the slow corner's latency up to the lite gate at the fast corner too. The
# flow leaves hold into lite_clk to sign-off and to the closing ECO, as at
# 900 MHz.
set_false_path -hold -to [get_clocks lite_clk]

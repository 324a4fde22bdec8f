set ::ddbp_period 10000
set ::ddbp_lite 0
source [file join [file dirname [info script]] ddbp_clocks.sdc]

# LITE CLOCK
# With scan_en held high OpenSTA passes no edge through the lite gate, which
# leaves the lite registers untimed, and with them the scan inputs they feed
# and the lockup latches on their net. The gate output carries a copy of clk.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 1 \
  [get_pins u_clock_reset.u_lite_gate.u_cell/GCLK]
set_clock_uncertainty -setup 30 [get_clocks lite_clk]
set_clock_uncertainty -hold 8 [get_clocks lite_clk]

# MODE
# Scan shift holds the scan enable and test mode high, so every register,
# those behind the lite gate too, shifts on clk.
set_case_analysis 1 [get_ports scan_en]
# Scan shift holds the scan enable and test mode high.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# The AXI4-Lite ports count from the lite registers, as in func, since they
# are clocked by the lite gate in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]
set inputs {}
set lite_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[string match s_axil_* [get_full_name $port]]} {
    lappend lite_inputs $port
  } else {
    lappend inputs $port
  }
}
set outputs {}
set lite_outputs {}
foreach port [all_outputs] {
  if {[string match s_axil_* [get_full_name $port]]} {
    lappend lite_outputs $port
  } else {
    lappend outputs $port
  }
}
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 2000 $inputs
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max 2000 $outputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_input_delay {*}$lite_outside -max 2000 $lite_inputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs
set_output_delay {*}$lite_outside -max 2000 $lite_outputs

set ::ddbp_period 10000
set ::ddbp_lite 0
source [file join [file dirname [info script]] ddbp_clocks.sdc]

# MODE
# Scan shift holds the scan enable and test mode high, so every register,
# those behind the lite gate too, shifts on clk.
set_case_analysis 1 [get_ports scan_en]
# Scan shift holds the scan enable and test mode high.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 2000 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 2000 [all_outputs]

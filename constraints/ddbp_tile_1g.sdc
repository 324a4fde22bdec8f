# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# The same port at the 100 MHz shift rate. scan_en and test_mode are timed
# against it alone, because both sign-off modes hold them constant in func
# and they change only while the chains shift. The two clocks never run
# together.
create_clock -name shift_clk -period 10000 -add [get_ports clk]
set_clock_groups -physically_exclusive -group clk -group shift_clk

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical only, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_inputs [get_ports {scan_en test_mode}]
set tile_inputs [all_inputs -no_clocks]
set func_inputs {}
foreach port $tile_inputs {
  if {[get_name $port] ni {scan_en test_mode}} {
    lappend func_inputs $port
  }
}

set_input_delay {*}$outside -min 0 $func_inputs
set_input_delay {*}$outside -max 600 $func_inputs
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 600 [all_outputs]

# TEST INPUTS
# Free here, so that no clock gate has its test enable tied high during
# repair, and their hold checks stay.
set shift_outside [at_mean_arrival shift_clk]
set_input_delay {*}$shift_outside -min 0 $test_inputs
set_input_delay {*}$shift_outside -max 600 $test_inputs

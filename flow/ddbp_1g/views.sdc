create_clock -name clk -period 1000 [get_ports clk]
# In func the lite gate passes every second core edge.
create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_lite_gate.u_cell/GCLK]

# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports test_mode]

# No driving cell here. write_timing_model counts the clock port's driver into
# every arc.

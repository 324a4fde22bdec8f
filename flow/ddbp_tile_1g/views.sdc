create_clock -name clk -period 1000 [get_ports clk]

# No driving cell here. write_timing_model counts the clock port's driver into
# every arc, which would add about 25 ps to each check and clock-to-output.

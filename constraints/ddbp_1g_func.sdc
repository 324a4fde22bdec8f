set ::ddbp_period 1000
set ::ddbp_lite 1
source [file join [file dirname [info script]] ddbp_clocks.sdc]

# MODE
# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ddbp_ports.sdc]

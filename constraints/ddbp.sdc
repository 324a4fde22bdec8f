set ::ddbp_period 1111
set ::ddbp_lite 1
source [file join [file dirname [info script]] ddbp_clocks.sdc]

# scan_en and test_mode stay free here, so that repair also sees the shift
# paths and no clock gate has its test enable tied high.
source [file join [file dirname [info script]] ddbp_ports.sdc]

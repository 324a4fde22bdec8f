set ::ddbp_period 1111
set ::ddbp_lite 1

# The flow reads a copy of this file in its results folder. The files it
# sources are then found beside the original, which SDC_FILE names.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints ddbp_clocks.sdc]]} {
  set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints ddbp_clocks.sdc]

# scan_en and test_mode stay free here, so that repair also sees the shift
# paths and no clock gate has its test enable tied high.
source [file join $constraints ddbp_ports.sdc]

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]

# PLACED TIMING
# Clocks are still ideal here. The worst setup slack over both corners is the
# slow corner's.
proc ddbp::report_placed {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout} -digits 1
  report_design_area
  ddbp::report_cell_counts
}
tee -file $::env(REPORTS_DIR)/3_place_timing.rpt ddbp::report_placed

# SUPPLY CONNECTIONS
# Buffers from repair and the port buffers join the supply nets here, not at
# the next stage.
global_connect

# SPARE PLACES
ddbp::fix_spares

source [file join [file dirname [info script]] setup.tcl]

# PORT BUDGETS
# The budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
tee -file $::env(REPORTS_DIR)/4_cts_timing.rpt ddbp::report_tree

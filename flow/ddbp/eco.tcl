# The last misses of the routed top, on extracted parasitics and the
# sign-off constraints of func: slew and capacitance on long nets from
# placement buffers and lockup latches, and a few picoseconds of hold at FF.
# New and resized cells are legalised, and only the nets that they touch are
# routed again.

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb


# PARASITICS
file mkdir $::env(ECO_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/before.spef

# CONSTRAINTS
# The port budgets count from the built tree, so the parasitics are read
# before the constraints and again after them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_DIR)/before.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_DIR)/before.spef
}
report_worst_slack -min -digits 1

# REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 10
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    continue
  }
  if {[dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# Nets whose pins changed or moved lose their wires, so that the router
# connects them again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
utl::info FLW 980 "$touched nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1
report_worst_slack -min -digits 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file mkdir [file dirname $::env(ECO_ODB)]
write_db $::env(ECO_ODB)
write_sdc $::env(ECO_SDC)
file copy -force $::env(ECO_SDC) [file join [file dirname $::env(ECO_SDC)] 6_final.sdc]

# LIBRARIES
# One corner a session, the slow one, where setup binds.
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

# DESIGN
# Once the tree is built, the port budgets count from its mean arrival.
read_db $::env(UNIT_ODB)
set stage [scan [file tail $::env(UNIT_ODB)] %d]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(UNIT_SDC)
source $::env(SET_RC_TCL)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set spef [file rootname $::env(UNIT_ODB)].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# TEST PORTS
# On request scan_en and test_mode are timed at the core period, as the
# 900 MHz flow constraints have them, to show what the shift clock takes off.
if {[info exists ::env(UNIT_TEST_PORTS_AT_CORE)] && $::env(UNIT_TEST_PORTS_AT_CORE)} {
  set test_inputs [get_ports {scan_en test_mode}]
  unset_input_delay -clock shift_clk $test_inputs
  set core_outside [at_mean_arrival clk]
  set_input_delay {*}$core_outside -min 0 $test_inputs
  set_input_delay {*}$core_outside -max $::env(UNIT_TEST_PORTS_AT_CORE) $test_inputs
}

# UNITS
# Each endpoint goes to the first unit whose pattern matches its register,
# and a path from an input or to an output counts under ports.
set units $::env(UNIT_PATTERNS)
proc unit_of {start end} {
  if {[regexp {^[^/]+$} $start] || [regexp {^[^/]+$} $end]} {
    return ports
  }
  foreach {name pattern} $::units {
    if {[string match $pattern $end]} {
      return $name
    }
  }
  return other
}

# PATHS
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -path_group $::env(UNIT_GROUPS)]
set rows {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend rows [list $slack [unit_of $start $end] $end $start]
}

set worst [lindex $rows 0 0]
set total 0.0
foreach row $rows {
  if {[lindex $row 0] < 0} {
    set total [expr {$total + [lindex $row 0]}]
  }
}
puts [format "unit paths: WNS %.1f ps, TNS %.1f ps at SS over %d endpoints of %s" $worst $total [llength $rows] $::env(UNIT_GROUPS)]

foreach name [concat [dict keys $units] ports other] {
  set count 0
  set failing 0
  set unit_total 0.0
  set unit_worst ""
  foreach row $rows {
    if {[lindex $row 1] ne $name} {
      continue
    }
    incr count
    if {$unit_worst eq ""} {
      set unit_worst [lindex $row 0]
      set unit_end [lindex $row 2]
    }
    if {[lindex $row 0] < 0} {
      incr failing
      set unit_total [expr {$unit_total + [lindex $row 0]}]
    }
  }
  if {$count == 0} {
    puts [format "unit %-10s no endpoints" $name]
    continue
  }
  puts [format "unit %-10s worst %7.1f ps at %s, %d of %d endpoints failing, TNS %.1f ps" \
    $name $unit_worst $unit_end $failing $count $unit_total]
}

puts "worst endpoints:"
foreach row [lrange $rows 0 19] {
  lassign $row slack unit end start
  puts [format "  %7.1f ps  %-10s %s  from %s" $slack $unit $end $start]
}

# FLIGHTS
# The worst flight from each arm's registers to the tile inputs,
# from the launching edge to the capture check, setup included, and where
# the group's registers stand.
if {[info exists ::env(UNIT_FLIGHTS)] && $::env(UNIT_FLIGHTS) ne ""} {
  set period [get_property [get_clocks clk] period]
  set tile_inputs [get_pins -hierarchical g_tile*/* -filter "direction == input"]
  set block [ord::get_db_block]
  set units_per_micron [$block getDbUnitsPerMicron]
  puts [format "flights to the tile inputs at SS, limit %.1f ps (60%% of %.1f ps):" [expr {0.6 * $period}] $period]
  foreach {name arm} $::env(UNIT_FLIGHTS) {
    set registers [get_cells -regexp "arm_\\w+\\\[$arm\\\].*"]
    set paths [find_timing_paths -from $registers -to $tile_inputs -path_delay max -group_path_count 1]
    set path [lindex $paths 0]
    set flight [sta::time_sta_ui [expr {[$path data_arrival_time] + [$path margin]}]]
    set xs {}
    set ys {}
    foreach register $registers {
      lassign [[sta::sta_to_db_inst $register] getLocation] x y
      lappend xs [expr {double($x) / $units_per_micron}]
      lappend ys [expr {double($y) / $units_per_micron}]
    }
    puts [format "  %-6s %4d registers in x %.0f to %.0f um, y %.0f to %.0f um; flight %.1f ps to %s" $name \
      [llength $registers] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $flight [get_full_name [get_property $path endpoint]]]
  }
}

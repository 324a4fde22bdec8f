# LIBRARIES
# One corner a session, the slow one, where setup binds.
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

# DESIGN
read_db $::env(UNIT_ODB)
read_sdc $::env(UNIT_SDC)
source $::env(SET_RC_TCL)
set stage [scan [file tail $::env(UNIT_ODB)] %d]
if {$stage >= 4} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
set spef [file rootname $::env(UNIT_ODB)].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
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
  -unique_paths_to_endpoint -sort_by_slack -path_group clk]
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
puts [format "unit paths: WNS %.1f ps, TNS %.1f ps at SS over %d endpoints of clk" $worst $total [llength $rows]]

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

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]

# Worst setup path at the slow corner among those that the arguments select,
# as {slack flight startpoint endpoint}. The flight runs from the launching
# edge of clk at time zero to the capture check, setup time included.
proc ddbp::flight {args} {
  set ends [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set flight [sta::time_sta_ui [expr {[$end data_arrival_time] + [$end margin]}]]
  return [list $slack $flight \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

proc ddbp::report_placed {} {
  # PLACED TIMING
  # Clocks are still ideal, and the tiles are timed by their placed views.
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout} -digits 1

  # FLIGHT PATHS
  # Every path between a top register and a tile register must take at most
  # 60% of the period at the slow corner. Ports that run straight to the
  # tiles (scan_en, test_mode and scan_in) are left out.
  set top_registers [all_registers -edge_triggered -clock_pins]
  set top_inputs [all_registers -edge_triggered -data_pins]
  set period [get_property [get_clocks clk] period]
  set limit [expr {0.6 * $period}]
  puts [format "\nFlight paths at the slow corner, limit %.1f ps (60%% of %.1f ps)" $limit $period]
  puts [format "%-6s %-5s %-4s %9s %9s  %s" tile row col "in (ps)" "out (ps)" "worst in / worst out"]
  foreach {index slot} $ddbp::tile_slots {
    set tile "g_tile\\\[$index\\\].u_tile"
    set in [ddbp::flight -from $top_registers -to [get_pins "$tile/*" -filter "direction == input"]]
    set out [ddbp::flight -through [get_pins "$tile/*" -filter "direction == output"] -to $top_inputs]
    puts [format "%-6s %-5s %-4s %9.1f %9.1f  %s / %s" $index {*}$slot \
      [lindex $in 1] [lindex $out 1] [lindex $in 2] [lindex $out 3]]
  }

  # FARTHEST TILES
  # The ends of both arms, lower row column 6 and upper row column 1
  foreach slot {{0 6} {1 1}} {
    set index [lindex [dict keys [dict filter $ddbp::tile_slots value $slot]] 0]
    set tile "g_tile\\\[$index\\\].u_tile"
    puts "\nTile $index in row [lindex $slot 0] column [lindex $slot 1]"
    report_checks -from $top_registers -to [get_pins "$tile/*" -filter "direction == input"] \
      -scenes slow -fields {fanout cap slew} -digits 1
    report_checks -through [get_pins "$tile/*" -filter "direction == output"] -to $top_inputs \
      -scenes slow -fields {fanout cap slew} -digits 1
  }

  # CELLS BY REGION
  # The top's cells belong in its own slot (lower row, column 3) and in the
  # two channels.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $ddbp::tile_master]
  lassign [ddbp::slot_size [ddbp::microns [$master getWidth]] [ddbp::microns [$master getHeight]]] \
    slot_width slot_height margin channel
  set counts {slot 0 "lower channel" 0 "upper channel" 0 elsewhere 0}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + [ddbp::microns [$master getWidth]] * [ddbp::microns [$master getHeight]]}]
    set box [$inst getBBox]
    set x [ddbp::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ddbp::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x > 2 * $slot_width && $x < 3 * $slot_width && $y < $slot_height} {
      dict incr counts slot
    } elseif {$y < $channel} {
      dict incr counts "lower channel"
    } elseif {$y > $slot_height && $y < $slot_height + $channel} {
      dict incr counts "upper channel"
    } else {
      dict incr counts elsewhere
    }
  }
  puts [format "\nTop cells, taps and tiles excluded: %d, %.1f um2" \
    [tcl::mathop::+ {*}[dict values $counts]] $area]
  dict for {region count} $counts {
    puts [format "  %-14s %6d" $region $count]
  }
  report_design_area
}
estimate_parasitics -placement
tee -file $::env(REPORTS_DIR)/3_place_timing.rpt ddbp::report_placed

# SUPPLY CONNECTIONS
# Buffers from repair and the port buffers join the supply nets here, not at
# the next stage.
global_connect

# SPARE PLACES
ddbp::fix_spares

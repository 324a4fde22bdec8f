set step $::env(ECO_STEP)
set block_name $::env(DESIGN_NAME)

# LIBRARIES
# One corner a session, as at sign-off. With both loaded, the top's lite clock
# takes the slow latency up to its gate at the fast corner too, and hold repair
# then chases misses of up to 151 ps that sign-off does not see.
proc read_corner {corner} {
  source $::env(PLATFORM_TCL)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
}

# TIMING
# The port budgets count from the built tree, so the parasitics are read
# before the constraints and again after them.
proc read_timing {} {
  read_spef $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(ECO_SPEF)
}

# Slew and capacitance are judged by their worst slack. The capacitance miss
# count reads 0 with a pin over its limit, and the fanout count crashes
# OpenSTA where no limit is set (neither Liberty nor the SDC sets one here).
proc timing_figures {} {
  return [list \
    setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
    slew [format %.1f [sta::max_slew_check_slack]] \
    capacitance [format %.2f [sta::max_capacitance_check_slack]]]
}

proc report_figures {label figures} {
  utl::info FLW 981 "$label at $::env(ECO_CORNER): setup [dict get $figures setup] ps,\
    hold [dict get $figures hold] ps, slew [dict get $figures slew] ps and capacitance\
    [dict get $figures capacitance] fF from their limits"
}

# SWAPS
# An instance of a cell that the loaded Liberty marks dont_use is replaced by
# the cell that ECO_SWAPS pairs with its own. The plan is made before
# start_edits applies DONT_USE_CELLS, which also holds the top's lockup
# latches.
proc dont_use_instances {} {
  set found {}
  foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell ni {"" NULL} && [get_property $cell dont_use]} {
      dict set found [get_full_name $inst] [get_name $cell]
    }
  }
  return $found
}

proc swap_plan {} {
  set swaps {}
  if {[info exists ::env(ECO_SWAPS)]} {
    set swaps $::env(ECO_SWAPS)
  }
  set plan {}
  dict for {name master} [dont_use_instances] {
    if {![dict exists $swaps $master]} {
      utl::error FLW 993 "$name is a dont_use $master, and no swap is given for it"
    }
    set target [get_lib_cells -quiet */[dict get $swaps $master]]
    if {[llength $target] != 1 || [get_property $target dont_use]} {
      utl::error FLW 994 "the swap of $master, [dict get $swaps $master], is not one usable cell"
    }
    dict set plan $name [get_name $target]
  }
  return $plan
}

proc swap_cells {plan} {
  set block [ord::get_db_block]
  set counts {}
  dict for {name target} $plan {
    set inst [$block findInst $name]
    dict incr counts "[[$inst getMaster] getName] -> $target"
    if {![$inst swapMaster [[ord::get_db] findMaster $target]]} {
      utl::error FLW 997 "$name cannot take the master $target"
    }
  }
  dict for {swap count} $counts {
    utl::info FLW 995 "$count x $swap"
  }
}

# LOAD SLEW
# Design repair judges a net's slew at its driver. On a high-fanout net that
# is not enough: on the top's scan enable, a BUFx6f read 252 ps at its output
# while the farthest of its 90 SE loads read 395 ps on extracted parasitics,
# over the wire that joins them. Each net with more than ECO_SPLIT_FANOUT
# loads and a load over the margin is split here: its loads are halved along
# the longer side of their bounding box until each group has at most that
# many, and each group gets a buffer of its own at its centre.
proc load_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [load_groups [lrange $sorted $half end] $size]]
}

proc hold_placement {args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc split_slow_loads {margin size buffer} {
  set limit [sta::max_slew_check_limit]
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set block [ord::get_db_block]
  set split 0
  set added 0
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getITermCount] <= $size} {
      continue
    }
    set net [get_nets [$db_net getName]]
    set loads {}
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      lappend loads [list $pin $x $y]
    }
    if {$worst <= $threshold || [llength $loads] <= $size} {
      continue
    }
    if {$split == 0} {
      # insert_buffer legalises each new cell with the detailed placer, which
      # divides by zero unless it has run in the session: it runs once here
      # with every cell locked, so that nothing moves.
      hold_placement detailed_placement
    }
    set groups [load_groups $loads $size]
    foreach group $groups {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / [$block getDbUnitsPerMicron]}]
      # Without -buffer_name the command crashes in naming the new cell. The
      # net takes another prefix, since a net named like a cell breaks the
      # netlist for Verilog readers.
      insert_buffer -buffer_cell $buffer -net $net -load_pins [lmap load $group {lindex $load 0}] \
        -location [list $x $y] -buffer_name eco_split -net_name eco_split_net
      incr added
    }
    utl::info FLW 998 [format "%s: %d loads, worst %.1f ps against %.1f ps, split in %d groups" \
      [$db_net getName] [llength $loads] $worst $threshold [llength $groups]]
    incr split
  }
  utl::info FLW 999 "$split nets split by load slew, $added buffers added"
}

# EDITS
# Misses are found on the extracted parasitics, and a net that the repair
# changes is estimated from its global route. Those estimates read low on
# long nets, hence the slew margin of each level.
#
# Swaps are made in OpenDB once the incremental global route is started, so
# that it sees their nets change, and before the first estimate. Once
# estimates exist, every edit outside a repair leaves its nets' parasitics
# stale, and repair_design stops on EST-0104 (inconsistent parasitics state),
# even after a fresh estimate_parasitics.
proc start_edits {{plan {}}} {
  remove_fillers
  global_route -start_incremental
  swap_cells $plan
  source $::env(SET_RC_TCL)
  estimate_parasitics -global_routing
  read_timing
  set_dont_use $::env(DONT_USE_CELLS)
}

# Only new and resized cells may move: every other placed cell is locked
# while they are legalised. The nets on them then lose their wires, and the
# incremental global route gives them new guides.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc finish_edits {masters} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  global_route -end_incremental
  utl::info FLW 982 "[llength $changed] cells new or resized, [dict size $nets] nets on them to route\
    ($removed wires removed here, the others by the repair)"
}

# ROUTING AGAIN
# The router can leave a violation that its repair passes do not clear. In the
# first top with the latches' own clock buffers, a hold buffer on
# view_tdata[43] drew its port net from the pin down the pin column, and the
# router jogged it on M2 onto the last M3 track beside the outline's
# obstruction, where the via's M2 end lies 13 nm from the obstruction, through
# 64 passes. A keep-out on M2 over that spot alone only moved the jog 2.8 um
# down the column. So each violation on a signal net is routed again: the net
# loses its wires, keep-outs go on the violation's layer and the routing
# layers above and below it, the incremental global route gives the net new
# guides, and the router runs once more. Beside an obstruction the keep-out is
# the strip of ECO_EDGE_STRIP um along the obstruction's edge, ECO_EDGE_REACH
# um either way from the violation, so that the last track there takes no via;
# elsewhere it is the violation's box grown by ECO_KEEP_OUT um. The keep-outs
# are removed once routing is done and hold no shape of the layout. A
# violation without a signal net is left as it is, and the stage fails on what
# is left after the last round.
set ::eco_route_rounds 2
set ::eco_keep_outs {}

proc setting_um {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc drc_violations {report} {
  set found {}
  set nets {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni $nets} { lappend nets $name }
      }
      set obstruction [regexp {obstruction:} $sources]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend found [list $nets $obstruction $layer $x1 $y1 $x2 $y2]
    }
  }
  close $channel
  return $found
}

# The routing layers from one below to one above the layer
proc neighbour_layers {layer} {
  set tech [ord::get_db_tech]
  set level [$layer getRoutingLevel]
  set found {}
  foreach candidate [$tech getLayers] {
    if {[$candidate getType] eq "ROUTING" && abs([$candidate getRoutingLevel] - $level) <= 1 && [$candidate getRoutingLevel] > 0} {
      lappend found $candidate
    }
  }
  return $found
}

# {x1 y1 x2 y2} in database units: the strip along the edge of the
# obstruction on the layer that the box (in database units) touches, or the
# box grown, where no obstruction lies within the strip's width.
proc keep_out_box {layer box} {
  lassign $box x1 y1 x2 y2
  set to_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr {round([setting_um ECO_EDGE_STRIP 0.06] * $to_dbu)}]
  set reach [expr {round([setting_um ECO_EDGE_REACH 5.0] * $to_dbu)}]
  set grow [expr {round([setting_um ECO_KEEP_OUT 0.2] * $to_dbu)}]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set bbox [$obstruction getBBox]
    if {[$bbox getTechLayer] ne $layer} continue
    lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] ox1 oy1 ox2 oy2
    if {$y2 >= $oy1 && $y1 <= $oy2} {
      if {$x2 <= $ox1 && $ox1 - $x2 <= $strip} {
        return [list [expr {$ox1 - $strip}] [expr {$y1 - $reach}] $ox1 [expr {$y2 + $reach}]]
      }
      if {$x1 >= $ox2 && $x1 - $ox2 <= $strip} {
        return [list $ox2 [expr {$y1 - $reach}] [expr {$ox2 + $strip}] [expr {$y2 + $reach}]]
      }
    }
    if {$x2 >= $ox1 && $x1 <= $ox2} {
      if {$y2 <= $oy1 && $oy1 - $y2 <= $strip} {
        return [list [expr {$x1 - $reach}] [expr {$oy1 - $strip}] [expr {$x2 + $reach}] $oy1]
      }
      if {$y1 >= $oy2 && $y1 - $oy2 <= $strip} {
        return [list [expr {$x1 - $reach}] $oy2 [expr {$x2 + $reach}] [expr {$oy2 + $strip}]]
      }
    }
  }
  return [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
}

proc route_again {report round} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set to_dbu [$tech getDbUnitsPerMicron]
  set nets {}
  set boxes {}
  global_route -start_incremental
  foreach violation [drc_violations $report] {
    lassign $violation names obstruction layer_name x1 y1 x2 y2
    set signal {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend signal $net
      }
    }
    if {![llength $signal]} {
      utl::warn FLW 979 "route round $round: a violation on $layer_name at ($x1, $y1) has no signal net to route again"
      continue
    }
    set layer [$tech findLayer $layer_name]
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $to_dbu)} }]
    set keep_out [keep_out_box $layer $box]
    foreach keep_layer [neighbour_layers $layer] {
      lappend ::eco_keep_outs [odb::dbObstruction_create $block $keep_layer {*}$keep_out]
      lappend boxes "[$keep_layer getName] [lmap value $keep_out { format %.3f [expr {double($value) / $to_dbu}] }]"
    }
    foreach net $signal {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::info FLW 977 "route round [expr {$round + 1}]: [dict size $nets] nets routed again\
    ([join [dict keys $nets] {, }]) with keep-outs: [join $boxes {; }]"
  return [expr {[dict size $nets] > 0}]
}

# A metal-only change (ECO_FILL = 0) keeps every filler as it is.
proc finish_route {} {
  if {![info exists ::env(ECO_FILL)] || $::env(ECO_FILL)} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement
  write_db $::env(ECO_OUTPUT)
}

# The latest arrival of a rising clock edge at a clock pin, in ps
proc clock_rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 976 "no clock arrives at [get_full_name $pin]"
  }
  return [expr {$latest * 1e12}]
}

switch -- $step {
  extract {
    # PARASITICS
    # Extraction encodes every wire of the block again, and the router takes
    # the re-encoded wires for broken routes: on the unchanged top it found
    # hundreds of thousands of violations in its first pass. It therefore runs
    # in a session of its own that writes no database.
    read_db $::env(ECO_INPUT)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_OUTPUT)
  }

  slow {
    # DESIGN REPAIR AT SS
    read_corner slow
    read_db $::env(ECO_INPUT)
    set plan [swap_plan]
    set masters [cell_masters]
    start_edits $plan
    report_figures "$block_name before design repair, [dict size $plan] cells swapped" [timing_figures]

    split_slow_loads $::env(ECO_SLEW_MARGIN) $::env(ECO_SPLIT_FANOUT) $::env(ECO_SPLIT_BUFFER)
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    finish_edits $masters
    report_figures "$block_name after design repair, changed nets estimated" [timing_figures]
    write_db $::env(ECO_OUTPUT)
  }

  fast {
    # HOLD REPAIR AT FF
    read_corner fast
    read_db $::env(ECO_INPUT)
    start_edits
    report_figures "$block_name before hold repair" [timing_figures]

    set masters [cell_masters]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    finish_edits $masters
    report_figures "$block_name after hold repair, changed nets estimated" [timing_figures]
    write_db $::env(ECO_OUTPUT)
  }

  route {
    # ROUTING
    # The router keeps every net that still has its wires and routes the rest
    # along their guides. A net with neither would be left open. The result
    # is saved with its violations, which the next step routes again.
    read_db $::env(ECO_INPUT)
    set block [ord::get_db_block]
    set wires {}
    set unrouted 0
    set open 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        dict set wires [$net getName] [[$net getWire] length]
      } else {
        incr unrouted
        if {[llength [$net getGuides]] == 0} {
          utl::warn FLW 983 "net [$net getName] has neither wires nor guides"
          incr open
        }
      }
    }
    if {$open > 0} {
      utl::error FLW 984 "$open nets have neither wires nor guides"
    }

    set arguments [list -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1]
    if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
      lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
    }
    detailed_route {*}$arguments
    set violations [detailed_route_num_drvs]

    set changed 0
    dict for {name length} $wires {
      set wire [[$block findNet $name] getWire]
      if {$wire eq "NULL" || [$wire length] != $length} {
        incr changed
      }
    }
    utl::info FLW 985 "$unrouted nets routed, [dict size $wires] kept their wires and $changed of those\
      were changed by the router, $violations violations"
    if {!$violations && [design_is_routed]} {
      file delete $::env(ECO_DIR)/route_drc.rpt
    }
    write_db $::env(ECO_OUTPUT)
  }

  route_again {
    # ROUTING AGAIN, then fill
    read_db $::env(ECO_INPUT)
    set report $::env(ECO_DIR)/route_drc.rpt
    set violations [expr {[file exists $report] ? [llength [drc_violations $report]] : 0}]
    set arguments [list -verbose 1]
    if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
      lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
    }
    for {set round 1} {$violations > 0 && $round <= $::eco_route_rounds} {incr round} {
      file copy -force $report $::env(ECO_DIR)/route_drc_$round.rpt
      if {![route_again $report $round]} {
        break
      }
      detailed_route -output_drc $report {*}$arguments
      set violations [detailed_route_num_drvs]
      utl::info FLW 978 "route round [expr {$round + 1}]: $violations violations"
    }
    foreach obstruction $::eco_keep_outs {
      odb::dbObstruction_destroy $obstruction
    }
    if {$violations > 0 || ![design_is_routed]} {
      utl::error FLW 986 "$violations routing violations left, or nets unrouted ($report)"
    }
    finish_route
  }

  check {
    # CHECK
    # Each corner and mode in its own session, on parasitics extracted from the
    # routed result. The stage stops on any negative slack or limit miss.
    read_corner $::env(ECO_CORNER)
    read_db $::env(ECO_INPUT)
    read_timing
    utl::info FLW 996 "[dict size [dont_use_instances]] instances of dont_use cells timed"
    set figures [timing_figures]
    report_figures "$block_name $::env(ECO_MODE)" $figures
    report_checks -path_delay max -format full_clock_expanded -digits 1
    report_checks -path_delay min -format full_clock_expanded -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
    if {[tcl::mathfunc::min {*}[dict values $figures]] < 0} {
      utl::error FLW 987 "$block_name misses timing in $::env(ECO_MODE) at $::env(ECO_CORNER)"
    }
    set file [open $::env(ECO_OUTPUT) w]
    puts $file [join $figures \t]
    close $file
  }

  clocks {
    # CLOCK ARRIVAL
    # The latest rise of the core clock at each tile's clock pin, and the
    # spread of arrivals at the registers that take or drive a port, on
    # parasitics extracted from the database. A metal change compares them
    # before and after its routing.
    read_corner $::env(ECO_CORNER)
    read_db $::env(ECO_INPUT)
    read_timing
    sta::worst_slack_cmd max
    set file [open $::env(ECO_OUTPUT) w]
    puts $file "point\tclock\tcount\tarrival_ps\tmin_ps\tmax_ps"
    set tile_pins [lsort [lmap pin [get_pins -hierarchical */clk -filter "direction == input"] { get_full_name $pin }]]
    foreach pin $tile_pins {
      set arrival [clock_rise_arrival [get_pins $pin]]
      puts $file [format "%s\tclk\t1\t%.1f\t%.1f\t%.1f" $pin $arrival $arrival $arrival]
    }
    # The port registers of each interface, by their RTL names
    foreach {label patterns clock} {view_inputs {u_intake.bc_data* u_intake.beat_last*} clk
                                     view_ready {u_intake.view_tready*} clk
                                     patch_outputs {u_drain.patch_t*} clk
                                     lite_inputs {u_axil.write_word* u_axil.write_bits* u_axil.write_low_byte* u_axil.read_word*} lite_clk
                                     lite_outputs {u_axil.s_axil_*} lite_clk} {
      set times {}
      foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
          if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend times [clock_rise_arrival [get_pins [$inst getName]/CLK]]
            break
          }
        }
      }
      if {![llength $times]} {
        utl::error FLW 975 "no port register found for $label"
      }
      set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
      puts $file [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $label $clock [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    close $file
  }

  default {
    utl::error FLW 988 "unknown ECO step $step"
  }
}

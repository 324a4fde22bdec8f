namespace eval ddbp {

  proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
  }

  proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }

  proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  # Instances of a master, sorted by name
  proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        lappend found $inst
      }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  }

  # Lane index from a flattened name such as gen_lane\[1\].u_lane.u_bank0.u_macro
  proc lane_of {inst} {
    if {![regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      utl::error FLW 901 "[$inst getName] has no lane index in its name"
    }
    return $lane
  }

  # SRAMs of each lane, bottom to top in the order of their hierarchy names
  proc sram_columns {master stack} {
    set columns [dict create]
    foreach inst [instances_of $master] {
      set slot -1
      foreach name $stack {
        if {[string first ".$name." [$inst getName]] >= 0} {
          set slot [lsearch -exact $stack $name]
        }
      }
      if {$slot < 0} {
        utl::error FLW 902 "[$inst getName] matches none of $stack"
      }
      dict set columns [lane_of $inst] $slot $inst
    }
    return $columns
  }

  # Box {x0 y0 x1 y1} in microns of the macro edge that carries the signal pins
  proc pin_edge {inst} {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
      return [list $x1 $y0 $x1 $y1]
    }
    return [list $x0 $y0 $x0 $y1]
  }
  # Cell counts of the block, by the kinds that size a tile
  proc report_cell_counts {} {
    set block [ord::get_db_block]
    set counts [dict create cells 0 physical 0 flops 0 clock 0 hold 0 slvt 0 macros 0 spares 0]
    set logic_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        dict incr counts macros
        continue
      }
      dict incr counts cells
      if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
        dict incr counts physical
        continue
      }
      set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[string match SDF* $name] || [string match DFF* $name]} {
        dict incr counts flops
      }
      if {[regexp {^(clkbuf|clkload|delaybuf|clkinv)} [$inst getName]]} {
        dict incr counts clock
      }
      if {[string match hold* [$inst getName]]} {
        dict incr counts hold
      }
      if {[string match spare_* [$inst getName]]} {
        dict incr counts spares
      }
      if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
      }
    }
    set logic [expr {[dict get $counts cells] - [dict get $counts physical]}]
    puts [format "cells %d, logic cells %d (taps and fill %d), flops %d, clock buffers %d, hold buffers %d" \
      [dict get $counts cells] $logic [dict get $counts physical] [dict get $counts flops] \
      [dict get $counts clock] [dict get $counts hold]]
    puts [format "spare pool %d cells, logic cells without it %d" \
      [dict get $counts spares] [expr {$logic - [dict get $counts spares]}]]
    puts [format "SLVT %.1f%% of logic cells, logic area %.0f um2" \
      [expr {100.0 * [dict get $counts slvt] / $logic}] $logic_area]
  }
}

namespace eval ddbp {
  # Least move, in dbu and in the given direction, that leaves the span x0 to
  # x1 with no track inside it
  proc track_free_shift {x0 x1 direction tracks} {
    for {set shift 0} {$shift < 200} {incr shift} {
      set moved [expr {$direction * $shift}]
      set next [lsearch -sorted -integer -bisect $tracks [expr {$x1 + $moved}]]
      if {$next < 0 || [lindex $tracks $next] < $x0 + $moved} {
        return $moved
      }
    }
    utl::error FLW 914 "no track-free place for the span $x0 to $x1"
  }
}

# Clock tree, slack and cell counts after the tree and its repair
proc ddbp::report_tree {} {
  report_clock_skew
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout} -digits 1
  report_design_area
  ddbp::report_cell_counts
}

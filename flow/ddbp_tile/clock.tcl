source [file join [file dirname [info script]] setup.tcl]

# SRAM CLOCK PINS
# Each SRAM takes the leaf net of the ungated register tree whose buffer is
# nearest its pin edge, so that its clock arrives with the registers.
namespace eval ddbp {
  set block [ord::get_db_block]

  set leaves {}
  foreach name $ungated_flops {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {[dict exists $leaves $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict set leaves $net [list [microns $x] [microns $y]]
      }
    }
  }

  foreach inst [instances_of $sram_master] {
    lassign [pin_edge $inst] x0 y0 x1 y1
    set best ""
    foreach {net place} $leaves {
      lassign $place x y
      set distance [expr {abs($x - $x0) + abs($y - ($y0 + $y1) / 2)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] connect $best
    }
    utl::info FLW 952 [format "%s clocked from %s, %.1f um away" [$inst getName] [$best getName] $best_distance]
  }
}

# PORT BUDGETS
# The tile constraints measure their port budgets from the mean clock arrival
# once the tree exists, so they are read again before repair.
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
tee -file $::env(REPORTS_DIR)/4_cts_timing.rpt ddbp::report_tree

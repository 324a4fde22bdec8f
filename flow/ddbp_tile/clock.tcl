source [file join [file dirname [info script]] setup.tcl]

# SRAM PORT GATES
# Each port gate stands beside the SRAM clock pin that it drives and is
# clocked from the input net of the ungated leaf buffer nearest that pin, so
# that the gated SRAM clock arrives with the registers of that leaf, the gate
# taking the place of the leaf buffer. The read gate takes the row of its pin
# and the write gate the row below.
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
        dict set leaves $net [list [$iterm getInst] [microns $x] [microns $y]]
      }
    }
  }

  foreach entry $sram_gates {
    lassign $entry sram_name pin gate_name
    set inst [$block findInst $sram_name]
    set gate [$block findInst $gate_name]
    lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set best ""
    foreach {net place} $leaves {
      lassign $place driver x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }

    $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
    set width [microns [[$gate getMaster] getWidth]]
    if {[$inst getOrient] eq "MY"} {
      set gate_x [expr {$pin_x + $sram_clock_reach}]
    } else {
      set gate_x [expr {$pin_x - $sram_clock_reach - $width}]
    }
    set gate_y [expr {$pin eq "rclk" ? $pin_y : $pin_y - $row_height}]
    $gate setLocation [dbu $gate_x] [dbu $gate_y]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    utl::info FLW 952 [format "%s/%s gated by %s beside the input of %s, %.1f um away" \
      [$inst getName] $pin [$gate getName] [$best getName] $best_distance]
  }
  detailed_placement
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

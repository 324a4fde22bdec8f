source [file join [file dirname [info script]] setup.tcl]

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its clock pins, of the
# same cell as the leaf buffer of the ungated register tree nearest them, and
# driven by that leaf buffer's input net. Its clock then arrives with the
# registers of that leaf. Hung on the leaf net itself, the two 25 fF clock
# pins and up to 40 um of wire held one SRAM's clock 110 ps behind the
# registers at FF, beyond what hold repair could mend.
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

  foreach inst [instances_of $sram_master] {
    lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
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

    # The buffer stands just outside the pin edge, in the hold-buffer strip.
    set outward [expr {[$inst getOrient] eq "MY" ? 1.0 : -1.0}]
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_[incr sram_clock_count]]
    $buffer setLocation [dbu [expr {$pin_x + $outward * $sram_clock_reach}]] [dbu $pin_y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set clock_net [odb::dbNet_create $block [$buffer getName]_out]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] connect $clock_net
    }
    utl::info FLW 952 [format "%s clocked by %s beside the input of %s, %.1f um away" \
      [$inst getName] [$buffer getName] [$best getName] $best_distance]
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

source [file join [file dirname [info script]] setup.tcl]

namespace eval ddbp {
  variable block [ord::get_db_block]
  variable buffer_count 0

  # New clock buffer at (x, y) um, driven by the given net
  proc clock_buffer {master prefix x y input} {
    variable block
    variable buffer_count
    set name ${prefix}_[incr buffer_count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $inst
  }

  proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
  }

  # A chain of delay buffers ahead of an instance pin, placed beside it
  proc delay_pin {iterm count prefix} {
    variable delay_master
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
      set net [output_net [clock_buffer $delay_master $prefix [microns $x] [microns $y] $net]]
    }
    $iterm connect $net
  }

  proc path_length {corners} {
    set length 0.0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
  }

  # Point at the given distance along a path of upright and level legs
  proc along {corners distance} {
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $leg && $leg > 0} {
        set fraction [expr {$distance / $leg}]
        return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
      }
      set distance [expr {$distance - $leg}]
    }
    return [lindex $corners end]
  }

  # Clock arrival at an instance pin, in ps at the slow corner
  proc arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
  }

  proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  proc settle {} {
    detailed_placement
    estimate_parasitics -placement
  }

  # FAR SINKS
  # The tree builder's sink clustering put the four lockup latches of one tile
  # and a drain register 145 um away on one leaf buffer, which it placed
  # between them. That register's clock slew read 144 ps at TT against the
  # 60 ps limit. Every other sink is within 45 um of its leaf buffer, half of
  # them within 3.4 um. A sink farther than far_sink from its leaf buffer
  # moves to the nearest leaf buffer, if that one is nearer by half.
  proc leaf_buffers {} {
    variable block
    set leaves {}
    foreach inst [$block getInsts] {
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      }
    }
    return $leaves
  }

  proc distance {inst other} {
    lassign [$inst getLocation] x0 y0
    lassign [$other getLocation] x1 y1
    return [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }

  set leaves [leaf_buffers]
  set moved 0
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || [distance $sink $leaf] <= $far_sink} {
        continue
      }
      set here [distance $sink $leaf]
      set nearest $leaf
      foreach other $leaves {
        if {[distance $sink $other] < [distance $sink $nearest]} {
          set nearest $other
        }
      }
      if {[distance $sink $nearest] > $here / 2} {
        utl::warn FLW 971 [format "%s is %.1f um from its leaf buffer %s, with no leaf buffer at half that" \
          [$sink getName] $here [$leaf getName]]
        continue
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      incr moved
      utl::info FLW 972 [format "%s moved from %s (%.1f um) to %s (%.1f um)" [$sink getName] \
        [$leaf getName] $here [$nearest getName] [distance $sink $nearest]]
    }
  }
  utl::info FLW 973 "$moved clock sinks moved to a nearer leaf buffer"

  # CLOCK ROOT
  # One buffer at the clock port feeds the register tree and the tile spines.
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set register_inputs [$port_net getITerms]
  if {[llength $register_inputs] != 1} {
    utl::error FLW 965 "the clock port drives [llength $register_inputs] pins, one tree root expected"
  }
  set register_root [lindex $register_inputs 0]
  set port_box [$port getBBox]
  set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set root_y [microns [expr {[[$block getCoreArea] yMin] + [dbu 1.0]}]]
  set root_net [output_net [clock_buffer BUFx24_ASAP7_75t_L clock_root $root_x $root_y $port_net]]
  $register_root disconnect
  $register_root connect $root_net

  # TILE SPINES
  # Each tile gets a spine of its own from the root, along the lower channel
  # or up through the top's slot and along the upper channel, to its clock
  # pin. Every spine has the same number of buffers, spread evenly along its
  # length, so that near and far tiles see nearly the same latency.
  set master [[ord::get_db] findMaster $tile_master]
  lassign [slot_size [microns [$master getWidth]] [microns [$master getHeight]]] slot_width slot_height margin channel
  set lower_y [expr {$channel / 2}]
  set upper_y [expr {$slot_height + $channel / 2}]

  set spines {}
  foreach inst [instances_of $tile_master] {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set channel_y [expr {$pin_y < $slot_height ? $lower_y : $upper_y}]
    set corners [list [list $root_x $root_y] [list $root_x $channel_y] [list $pin_x $channel_y] [list $pin_x $pin_y]]
    dict set spines [$inst getName] $corners
  }
  set longest [tcl::mathfunc::max {*}[lmap {name corners} $spines {path_length $corners}]]
  set stages [expr {int(ceil($longest / $spine_reach))}]

  set spine_starts {}
  dict for {name corners} $spines {
    set length [path_length $corners]
    set net $root_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      lassign [along $corners [expr {$length * $stage / $stages}]] x y
      set buffer [clock_buffer $spine_master tile_clock [format %.3f $x] [format %.3f $y] $net]
      if {$stage == 0} {
        dict set spine_starts $name [$buffer findITerm A]
      }
      set net [output_net $buffer]
    }
    [[$block findInst $name] findITerm clk] connect $net
    utl::info FLW 964 [format "%s spine: %.1f um, %d buffers" $name $length $stages]
  }

  # The lite gate starts on the register tree's root and moves once the
  # tree is balanced.
  set lite_clock_pin [[$block findInst $lite_gate] findITerm CLK]
  $lite_clock_pin connect [$register_root getNet]
  settle
  set_propagated_clock [all_clocks]

  # CORE REGISTERS
  set step 30.0 ;# delay of one buffer at SS, ps, before it is measured
  set registers {}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $tile_master} {
      lappend registers $pin
    }
  }

  # LITE GATE
  # The lite registers lie behind the gate and its own small tree. The gate
  # gets a buffer of its own, hung on the net of the built register tree
  # whose arrival leaves the lite registers nearest the core registers. The
  # buffer sits at that net's driver, so the chosen net takes one more input
  # and no wire. Delay added later ahead of the tree moves both alike.
  set lite_registers [all_registers -clock_pins -clock lite_clk]
  set behind_gate [expr {[mean_arrival $lite_registers] - [arrival $lite_clock_pin]}]
  set target [expr {[mean_arrival $registers] - $behind_gate - $step}]
  # The gate's own tree is left out, since a gate fed from behind itself
  # closes a loop.
  set behind {}
  set nets [list [[[$block findInst $lite_gate] findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        dict set behind [[$iterm getInst] getName] 1
        lappend nets [$output getNet]
      }
    }
  }
  set best ""
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {[string match tile_* [$inst getName]] || [$inst getName] eq "clock_root" || [dict exists $behind [$inst getName]]} {
      continue
    }
    set error [expr {abs([arrival $output] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $inst
      set best_error $error
    }
  }
  lassign [$best getLocation] x y
  $lite_clock_pin disconnect
  set branch [clock_buffer $delay_master lite_branch [microns $x] [microns $y] [output_net $best]]
  $lite_clock_pin connect [output_net $branch]
  settle

  # BALANCE
  # Every tile clock pin is brought within the tolerance of the latest pin of
  # the first round by delay buffers at the start of its spine. That target
  # stays fixed. One buffer (about 25 ps) is a coarser step than the
  # tolerance, so a tile that took one more buffer than it needed would
  # otherwise become the latest pin, and the others would follow it up round
  # after round. The top's registers then wait for the tiles' registers,
  # which lie the view's insertion delay behind the pins, by delay buffers
  # ahead of the register tree. Their count is rounded down, so that a round
  # overshoots by no more than the error in the step, which is measured
  # again on the register chain.
  set target {}
  for {set round 1} {$round <= 6} {incr round} {
    set tile_arrivals {}
    dict for {name start} $spine_starts {
      dict set tile_arrivals $name [arrival [[$block findInst $name] findITerm clk]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $tile_arrivals]]
    if {$target eq ""} {
      set target $latest
    }
    set register_arrival [mean_arrival $registers]
    set register_short [expr {$latest + $::ddbp_tile_insertion - $register_arrival}]
    utl::info FLW 966 [format "balance round %d: tile pins %.1f to %.1f ps (target %.1f ps), registers %.1f ps, %.1f ps short, step %.1f ps" \
      $round [tcl::mathfunc::min {*}[dict values $tile_arrivals]] $latest $target $register_arrival $register_short $step]

    set added 0
    dict for {name start} $spine_starts {
      set short [expr {$target - [dict get $tile_arrivals $name]}]
      if {$short > $balance_tolerance} {
        delay_pin $start [expr {max(1, round($short / $step))}] tile_delay
        incr added
      }
    }
    set register_added 0
    if {$register_short > $balance_tolerance} {
      set register_added [expr {max(1, int($register_short / $step))}]
      delay_pin $register_root $register_added register_delay
      incr added
    }
    if {$added == 0} {
      break
    }
    settle
    if {$register_added > 0} {
      set step [expr {([mean_arrival $registers] - $register_arrival) / $register_added}]
    }
  }
  if {$added != 0} {
    utl::warn FLW 967 "clock not balanced within $balance_tolerance ps after six rounds"
  }

  # LOCKUP LATCHES
  # The lockup latches of each tile are clocked by a buffer of their own
  # beside them, driven by the input net of the last buffer of that tile's
  # spine, so that they open with the tile's pin. The half cycle from a
  # latch's opening edge to the tile's chain head then does not depend on the
  # register tree. On the register tree a latch opens a tile insertion delay
  # after its tile's pin, which leaves that half cycle only tens of ps, and
  # one latch behind the long-wire buffers of its branch missed setup into
  # its tile by 37.4 ps at SS. Hung on the spine's last net itself, behind
  # the tile's clock pin, the latches' clock slew read 79 ps at TT against
  # 60. From the spine the latch closes that insertion delay before the
  # top's registers launch, which is its hold margin. The segment's last
  # register then reaches the latch while it is transparent and borrows part
  # of the half cycle, which the short net to the tile pin leaves free.
  set tile_latches {}
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    set tile ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
        set tile [[$iterm getInst] getName]
      }
    }
    if {$tile eq ""} {
      utl::error FLW 974 "[$inst getName] drives no tile"
    }
    dict lappend tile_latches $tile $inst
  }
  dict for {tile latches} $tile_latches {
    set spine_end ""
    foreach iterm [[[[$block findInst $tile] findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set spine_end [$iterm getInst]
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach latch $latches {
      lassign [$latch getLocation] x y
      set sum_x [expr {$sum_x + [microns $x]}]
      set sum_y [expr {$sum_y + [microns $y]}]
    }
    set count [llength $latches]
    set buffer [clock_buffer $delay_master lockup_clock [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
      [[$spine_end findITerm A] getNet]]
    foreach latch $latches {
      set clock_pin [$latch findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [output_net $buffer]
    }
    utl::info FLW 975 "$tile: $count lockup latches clocked by [$buffer getName], beside the input of [$spine_end getName]"
  }
  settle

  utl::info FLW 969 [format "lite registers %.1f ps, core registers %.1f ps" \
    [mean_arrival $lite_registers] [mean_arrival $registers]]
  dict for {name start} $spine_starts {
    utl::info FLW 970 [format "%s clock pin at %.1f ps" $name [arrival [[$block findInst $name] findITerm clk]]]
  }
}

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

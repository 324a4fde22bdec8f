source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

# The spare flops join the chains below.
source [file join [file dirname [info script]] spares.tcl]

namespace eval ddbp {
  # Removes the cells that drove a net which has lost its loads, back to the
  # first net that still has other loads.
  proc remove_dead_drivers {net} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$pin isInputSignal]} {
          lappend inputs $pin_net
        } elseif {$pin_net ne $net} {
          utl::error FLW 942 "[$inst getName] drives more than [$net getName]"
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        set loads [lsearch -all [lmap pin [$input getITerms] {$pin isInputSignal}] 1]
        if {[llength $loads] == 0 && [llength [$input getBTerms]] == 0} {
          remove_dead_drivers $input
          odb::dbNet_destroy $input
        }
      }
    }
  }

  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set chain_count 4
  set band [expr {2 * $row_height}]

  # FLOPS BY PLACE
  set flops [scan_flops]

  # CHAINS
  # Each chain takes an upright strip of equal flop count. It climbs the left
  # half of its strip and comes back down the right half, snaking across bands
  # of two rows, so that both ends lie near the pins on the bottom edge.
  set chain 0
  foreach strip [even_runs $flops $chain_count] {
    set length [llength $strip]
    set order [snake_and_return $strip $band]

    # Input buffer at the scan_in pin
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_box [$in_port getBBox]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    $buffer setLocation [$in_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$in_port getNet]
    set link [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $link

    set index 0
    foreach inst $order {
      [$inst findITerm SI] connect $link
      set output [$inst findITerm QN]
      set link [$output getNet]
      if {$link eq "NULL"} {
        set link [odb::dbNet_create $block scan_chain_${chain}_$index]
        $output connect $link
      }
      incr index
    }

    # Output buffer at the scan_out pin, in place of the RTL tie
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    remove_dead_drivers $out_net
    set out_box [$out_port getBBox]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    $buffer setLocation [$out_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $out_net

    set start [lindex $order 0]
    set end [lindex $order end]
    utl::info FLW 940 [format "chain %d: %d flops from %s to %s" $chain $length [$start getName] [$end getName]]
    incr chain
  }

  # CHECK
  set open 0
  foreach flop $flops {
    if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
      incr open
    }
  }
  if {$open != 0} {
    utl::error FLW 941 "$open scan flops have no scan input"
  }
}

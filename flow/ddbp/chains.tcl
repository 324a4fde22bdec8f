source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

# The spare flops join the chains below.
source [file join [file dirname [info script]] spares.tcl]

namespace eval ddbp {
  # The next element of a chain after the net: {inst pin} of the one scan
  # load on it, or of the buffer that the net alone feeds
  proc chain_load {net} {
    set scan_loads {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      lappend loads [list $inst $pin]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
          || [string match scan_in* $pin]} {
        lappend scan_loads [list $inst $pin]
      }
    }
    if {[llength $scan_loads] == 0 && [llength $loads] == 1 && [string match BUF* [[[lindex $loads 0 0] getMaster] getName]]} {
      return [lindex $loads 0]
    }
    if {[llength $scan_loads] != 1} {
      return {}
    }
    return [lindex $scan_loads 0]
  }

  # Walks chain from its scan_in port to its scan_out port and stops unless
  # it meets length flops, then the lockup latch, then the tile chain.
  proc check_chain {chain length tile port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set previous {}
    while 1 {
      lassign [chain_load $net] inst pin
      if {$inst eq ""} {
        utl::error FLW 962 "chain $chain is not closed after $flops flops at net [$net getName]"
      }
      if {[$inst getMaster] eq [$tile getMaster]} {
        break
      }
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        incr flops
        set net [[$inst findITerm QN] getNet]
      } elseif {[string match DLL* $master]} {
        set net [[$inst findITerm Q] getNet]
      } else {
        set net [[$inst findITerm Y] getNet]
      }
      set previous $master
      if {$net eq "NULL" || $flops > $length} {
        utl::error FLW 962 "chain $chain is not closed after $flops flops at [$inst getName]"
      }
    }
    if {$inst ne $tile || $pin ne "scan_in\[$port\]" || $flops != $length || ![string match DLL* $previous]} {
      utl::error FLW 962 "chain $chain reaches [$inst getName]/$pin after $flops flops and $previous"
    }

    set net [[$tile findITerm "scan_out\[$port\]"] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      lassign [chain_load $net] inst pin
      set net [expr {$inst eq "" ? "NULL" : [[$inst findITerm Y] getNet]}]
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[$chain\]"} {
      utl::error FLW 962 "chain $chain does not reach scan_out\[$chain\] from [$tile getName]"
    }
  }

  # Site-aligned {x y orient} in the nearest row below a tile pin that has
  # room for a cell of the given width centred under it
  proc row_below_pin {iterm width} {
    set block [ord::get_db_block]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
    set bottom [[[$iterm getInst] getBBox] yMin]
    set found {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] > $bottom || [$row_box xMin] > $x || [$row_box xMax] < $x + $width} {
        continue
      }
      if {$found eq "" || [$row_box yMin] > [lindex $found 1]} {
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set found [list [expr {$origin + round(double($x - $origin) / $site) * $site}] [$row_box yMin] [$row getOrient]]
      }
    }
    if {$found eq ""} {
      utl::error FLW 968 "no row below [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $found
  }

  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set chains_per_tile 4
  set band [expr {2 * $row_height}]

  # TILES
  # Tiles from left to right, the lower one first in a column
  set tiles {}
  set columns {}
  foreach inst [instances_of $tile_master] {
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set tiles $index $inst
    lassign [dict get $tile_slots $index] row column
    lappend columns [list $index $row $column]
  }
  set tile_order [lmap slot [lsort -integer -index 2 [lsort -integer -index 1 $columns]] {lindex $slot 0}]

  # SEGMENTS
  # The top's flops are cut into upright strips of equal count, which go to
  # the tiles in the same left-to-right order. A strip for an upper tile
  # climbs to the upper channel. One for a lower tile climbs and comes back
  # down, so that it ends near the lower channel.
  set flops [scan_flops]
  set strips [even_runs $flops [expr {$chains_per_tile * [dict size $tiles]}]]
  set lengths {}
  set position 0
  foreach strip $strips {
    set tile_index [lindex $tile_order [expr {$position / $chains_per_tile}]]
    set tile [dict get $tiles $tile_index]
    set port [expr {$position % $chains_per_tile}]
    set chain [expr {$chains_per_tile * $tile_index + $port}]
    if {[lindex [dict get $tile_slots $tile_index] 0] == 1} {
      set order [snake $strip $band 1]
    } else {
      set order [snake_and_return $strip $band]
    }

    # The RTL net from the scan_in port now feeds the segment.
    set tile_pin [$tile findITerm "scan_in\[$port\]"]
    set link [$tile_pin getNet]
    if {$link eq "NULL"} {
      utl::error FLW 963 "[$tile getName]/scan_in\[$port\] is not connected"
    }
    $tile_pin disconnect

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

    # LOCKUP LATCH
    # The latch holds through the high phase, so the tile's first flop, whose
    # own tree may clock it later than the last flop here, still takes the
    # bit of the previous cycle. It sits in the row below the tile pin that it
    # drives, so that the half cycle after it opens covers only a short net,
    # and the long wire from the segment lies on the full-cycle side. It is
    # clocked from the ungated tree, which reaches every channel.
    set last [lindex $order end]
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
    lassign [row_below_pin $tile_pin [$latch_master getWidth]] x y orient
    $latch setLocation $x $y
    $latch setOrient $orient
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $link
    [$latch findITerm CLK] connect $clock_net
    set lockup_net [odb::dbNet_create $block scan_lockup_out_$chain]
    [$latch findITerm Q] connect $lockup_net
    $tile_pin connect $lockup_net

    dict set lengths $chain [llength $order]
    utl::info FLW 960 [format "chain %d: %d flops from %s to %s, latch on %s, tile %d scan_in\[%d\]" \
      $chain [llength $order] [[lindex $order 0] getName] [$last getName] [[[$latch findITerm CLK] getNet] getName] \
      $tile_index $port]
    incr position
  }

  # CHECK
  set open {}
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      lappend open [$inst getName]
    }
  }
  if {[llength $open] != 0} {
    utl::error FLW 961 "[llength $open] scan flops have no scan input: [lrange $open 0 4]"
  }
  dict for {chain length} [lsort -integer -stride 2 -index 0 $lengths] {
    set tile_index [expr {$chain / $chains_per_tile}]
    check_chain $chain $length [dict get $tiles $tile_index] [expr {$chain % $chains_per_tile}]
  }
  utl::info FLW 964 "[dict size $lengths] chains closed through [llength $flops] flops and [dict size $lengths] lockup latches"
}

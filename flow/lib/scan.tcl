source [file join [file dirname [info script]] macros.tcl]

namespace eval ddbp {

  # SCAN FLOPS
  # Every DFFHQN becomes the SDFH of the same drive in LVT. Both cells give QN
  # as the inverse of the captured bit, so the function is unchanged. The
  # resizer may have moved a flop to another flavour, which is undone here.
  proc swap_scan_flops {scan_enable_name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet $scan_enable_name]
    if {$scan_enable eq "NULL"} {
      utl::error FLW 903 "no net $scan_enable_name for the scan enable"
    }

    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(?:L|R|SL)$} $name -> drive]} {
        continue
      }
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
      if {$scan_master eq "NULL"} {
        utl::error FLW 904 "no scan flop for $name"
      }

      # The cells differ in pins, so the flop is built again under its own name.
      set flop_name [$inst getName]
      set connections {}
      foreach pin {D CLK QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
      }
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      odb::dbInst_destroy $inst

      set flop [odb::dbInst_create $block $scan_master $flop_name]
      dict for {pin net} $connections {
        if {$net ne "NULL"} {
          [$flop findITerm $pin] connect $net
        }
      }
      [$flop findITerm SE] connect $scan_enable
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
      incr swapped
    }

    set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
    if {$plain != 0} {
      utl::error FLW 905 "$plain flops are left without scan"
    }
    utl::info FLW 906 "$swapped flops swapped to SDFH, SE on $scan_enable_name"
  }

  # CHAIN ORDER
  # Scan flops as {inst x y} in microns, left to right
  proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [microns $x] [microns $y]]
      }
    }
    return [lsort -real -index 1 $flops]
  }

  # The list cut into count runs whose lengths differ by at most one
  proc even_runs {items count} {
    set total [llength $items]
    set runs {}
    set first 0
    for {set run 0} {$run < $count} {incr run} {
      set length [expr {$total / $count + ($run < $total % $count)}]
      lappend runs [lrange $items $first [expr {$first + $length - 1}]]
      incr first $length
    }
    return $runs
  }

  # Instances of the flops {inst x y} in bands of the given height, upward for
  # direction 1 and downward for -1, turning at the ends of each band
  proc snake {flops band direction} {
    set keyed {}
    foreach flop $flops {
      lassign $flop inst x y
      set row [expr {int(floor($y / $band))}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list [expr {$direction * $row}] $along $inst]
    }
    return [lmap flop [lsort -real -index 0 [lsort -real -index 1 $keyed]] {lindex $flop 2}]
  }

  # The strip up its left half and back down its right half, so that both
  # ends lie at its foot
  proc snake_and_return {strip band} {
    set middle [expr {[llength $strip] / 2}]
    return [concat [snake [lrange $strip 0 [expr {$middle - 1}]] $band 1] \
      [snake [lrange $strip $middle end] $band -1]]
  }
}

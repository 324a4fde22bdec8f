source [file join [file dirname [info script]] .. ddbp setup.tcl]

# ARM COPIES
# Each arm's copy of the window and geometry registers goes into its own
# arm's channel at the top's slot: the upper channel over the middle of the
# slot, and the stretch of the lower channel inside the slot at its left and
# right ends, where the lower arms' channels begin. Strips beside the slot,
# under the first tiles, crowded the channel there, which already carries
# the buses of the lower tiles, and global routing overflowed at them. The
# registers are set out in columns across each strip, and detailed placement
# legalizes them with the rest.
namespace eval ddbp {
  variable arm_strip 40.0     ;# um along the channel
  variable arm_columns 4

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tile_master]
  lassign [slot_size [microns [$master getWidth]] [microns [$master getHeight]]] slot_width slot_height margin channel
  set slot_left [expr {2 * $slot_width}]
  set slot_right [expr {3 * $slot_width}]
  set middle [expr {($slot_left + $slot_right) / 2}]

  # arm: {x0 y0 x1 y1} in um, one row pair clear of the channel's edges
  set clear [expr {2 * $row_height}]
  set strips [dict create \
    0 [list [expr {$middle - $arm_strip / 2}] [expr {$slot_height + $clear}] \
         [expr {$middle + $arm_strip / 2}] [expr {$slot_height + $channel - $clear}]] \
    1 [list $slot_left [expr {$core_inset + $clear}] [expr {$slot_left + $arm_strip}] [expr {$channel - $clear}]] \
    2 [list [expr {$slot_right - $arm_strip}] [expr {$core_inset + $clear}] $slot_right [expr {$channel - $clear}]]]

  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^arm_\w+\\?\[(\d)\\?\]} [$inst getName] -> arm] && [[$inst getMaster] isSequential]} {
      dict lappend members $arm $inst
    }
  }

  dict for {arm box} $strips {
    if {![dict exists $members $arm]} {
      utl::error FLW 1001 "no register of arm $arm found"
    }
    lassign $box x0 y0 x1 y1
    set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $members $arm]]
    set rows [expr {int(ceil(double([llength $registers]) / $arm_columns))}]
    set step_x [expr {($x1 - $x0) / $arm_columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    set index 0
    foreach inst $registers {
      set x [expr {$x0 + ($index % $arm_columns) * $step_x}]
      set y [expr {$y0 + ($index / $arm_columns) * $step_y}]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      incr index
    }
    utl::info FLW 1002 [format "arm %d: %d registers moved into x %.1f to %.1f um, y %.1f to %.1f um" \
      $arm [llength $registers] $x0 $x1 $y0 $y1]
  }
}

source [file join [file dirname [info script]] .. ddbp chains.tcl]

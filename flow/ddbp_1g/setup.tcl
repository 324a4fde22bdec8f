source [file join [file dirname [info script]] .. ddbp setup.tcl]

namespace eval ddbp {
  variable arm_strip 40.0     ;# um along the channel
  variable patch_box 20.0     ;# um on each side, at the patch pins

  # Registers placed by group before global placement: {label pattern
  # {x0 y0 x1 y1} columns}, in um
  proc register_groups {} {
    variable tile_master
    variable row_height
    variable core_inset
    variable logic_columns
    variable arm_strip
    variable patch_box
    set master [[ord::get_db] findMaster $tile_master]
    lassign [slot_size [microns [$master getWidth]] [microns [$master getHeight]]] slot_width slot_height margin channel
    set slot_left [expr {2 * $slot_width}]
    set slot_right [expr {3 * $slot_width}]
    set middle [expr {($slot_left + $slot_right) / 2}]
    set corner_x [expr {$logic_columns * $slot_width}]
    set clear [expr {2 * $row_height}]
    set lower_bottom [expr {$core_inset + $clear}]
    set lower_top [expr {$channel - $clear}]

    # ARM COPIES
    # Each arm's copy of the window and geometry registers goes into its own
    # arm's channel at the top's slot: the upper channel over the middle of
    # the slot, and the stretch of the lower channel inside the slot at its
    # left and right ends, where the lower arms' channels begin. Strips
    # beside the slot, under the first tiles, crowded the channel there,
    # which already carries the buses of the lower tiles, and global routing
    # overflowed at them.
    lappend groups [list "arm 0" {^arm_\w+\\?\[0\\?\]} [list [expr {$middle - $arm_strip / 2}] \
      [expr {$slot_height + $clear}] [expr {$middle + $arm_strip / 2}] [expr {$slot_height + $channel - $clear}]] 4]
    lappend groups [list "arm 1" {^arm_\w+\\?\[1\\?\]} [list $slot_left $lower_bottom [expr {$slot_left + $arm_strip}] $lower_top] 4]
    lappend groups [list "arm 2" {^arm_\w+\\?\[2\\?\]} [list [expr {$slot_right - $arm_strip}] $lower_bottom $slot_right $lower_top] 4]

    # PATCH EDGE
    # patch_tready enables the drain's output registers and the patch counter
    # of the status unit. At 1.0 ns its 500 ps budget leaves no room for the
    # wire to a counter at the bottom of the slot, where the first trial
    # placed it (-11.5 ps at u_status.patches[19] after the tree), so all of
    # them go into the slot's corner under the patch pins.
    lappend groups [list "patch edge" {^u_drain\.patch_t|^u_status\.patches} [list [expr {$corner_x - $patch_box}] \
      [expr {$slot_height - $clear - $patch_box}] $corner_x [expr {$slot_height - $clear}]] 8]
    return $groups
  }

  proc group_registers {pattern} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
  }
}

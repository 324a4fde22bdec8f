source [file join [file dirname [info script]] setup.tcl]

namespace eval ddbp {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_x1 [microns [$core xMax]]
  set core_y1 [microns [$core yMax]]

  # SRAM COLUMNS
  # Lane 0 is flush with the left core edge and lane 1 with the right one. The
  # bottom and top macros are flush with the core so that no short rows are
  # left above or below them, and the middle one is centred on the row grid.
  set master [[ord::get_db] findMaster $sram_master]
  set sram_width [microns [$master getWidth]]
  set sram_height [microns [$master getHeight]]
  set columns [sram_columns $sram_master $sram_stack]

  set slot_y [list \
    $core_y0 \
    [snap_down [expr {($core_y0 + $core_y1 - $sram_height) / 2}] $row_height] \
    [expr {$core_y1 - $sram_height}]]

  # The signal pins are 24 nm squares on M4, three tracks apart. A pin whose
  # centre is off the M4 track grid is met by wires that cover half of it,
  # and detailed routing then fills the pin edge with spacing and rectangle
  # errors (runs/tile-first-route.rst). Each macro moves by whole rows, up
  # from the bottom, down from the top and down from the middle, until its
  # pin centres lie on M4 tracks.
  set pin_box [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
  set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set m4_origin [lindex $m4_tracks 0]
  set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
  set aligned {}
  foreach y $slot_y direction {1 -1 -1} {
    set y [dbu $y]
    set rows 0
    while {($y + $pin_centre - $m4_origin) % $m4_pitch != 0} {
      set y [expr {$y + $direction * [dbu $row_height]}]
      if {[incr rows] > 16} {
        utl::error FLW 915 "no row puts the SRAM pins on M4 tracks"
      }
    }
    lappend aligned [microns $y]
  }
  set slot_y $aligned

  # A vertical track that runs through the signal pins of a column draws every
  # pin access onto that one track, and detailed routing then finds no path at
  # the pin edge (runs/tile-first-route.rst). Each column moves inwards by the
  # least amount that leaves its pins between the M3 and M5 tracks.
  set vertical_tracks {}
  foreach name {M3 M5} {
    lappend vertical_tracks {*}[[$block findTrackGrid [[ord::get_db_tech] findLayer $name]] getGridX]
  }
  set vertical_tracks [lsort -integer -unique $vertical_tracks]
  set pin_depth 24

  dict for {lane slots} $columns {
    set orient [dict get $column_orient $lane]
    if {$lane == 0} {
      set x $core_x0
      set direction 1
    } else {
      set x [expr {$core_x1 - $sram_width}]
      set direction -1
    }
    if {$orient eq "MY"} {
      set pin_x1 [expr {[dbu $x] + [$master getWidth]}]
    } else {
      set pin_x1 [expr {[dbu $x] + $pin_depth}]
    }
    set shift [track_free_shift [expr {$pin_x1 - $pin_depth}] $pin_x1 $direction $vertical_tracks]
    set x [microns [expr {[dbu $x] + $shift}]]
    utl::info FLW 913 "lane $lane column moved by [microns $shift] um off the M3 and M5 tracks"
    dict for {slot inst} $slots {
      $inst setOrient $orient
      $inst setLocation [dbu $x] [dbu [lindex $slot_y $slot]]
      $inst setPlacementStatus FIRM
      utl::info FLW 910 "[$inst getName] at $x [lindex $slot_y $slot] $orient"
    }
  }

  # HOLD BUFFER STRIPS
  # Soft blockages keep global placement out, while the legaliser and repair
  # may still put buffers there.
  set reach [expr {$::env(MACRO_ROWS_HALO_X) + $buffer_strip}]
  dict for {lane slots} $columns {
    dict for {slot inst} $slots {
      lassign [pin_edge $inst] x0 y0 x1 y1
      if {[$inst getOrient] eq "MY"} {
        set x1 [expr {$x1 + $reach}]
      } else {
        set x0 [expr {$x0 - $reach}]
      }
      set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
      $blockage setSoft
    }
  }

  # PINS
  # Every port sits on the bottom edge in group order, centred between the
  # SRAM columns, on the tracks of the pin layer.
  set ordered {}
  foreach pattern $pin_groups {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $ordered} {
        lappend group [$bterm getName]
      }
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  set unplaced [expr {[llength [$block getBTerms]] - [llength $ordered]}]
  if {$unplaced != 0} {
    utl::error FLW 911 "$unplaced ports match none of the pin groups"
  }

  set layer [[ord::get_db_tech] findLayer $pin_layer]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set track_pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set pitch [expr {$pin_pitch_tracks * $track_pitch}]
  set span [expr {([llength $ordered] - 1) * $pitch}]
  set start [dbu [expr {($core_x0 + $core_x1 - $span) / 2}]]
  set track [lsearch -sorted -integer -bisect $tracks $start]
  set first [microns [lindex $tracks $track]]
  set pin_width [microns [$layer getWidth]]
  set pin_length [expr {max(4 * $pin_width, [$layer getArea] / $pin_width)}]

  set index 0
  foreach name $ordered {
    set x [microns [lindex $tracks [expr {$track + $index * $pin_pitch_tracks}]]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr index
  }
  utl::info FLW 912 "[llength $ordered] pins on $pin_layer from $first to [expr {$first + $span}]"
}

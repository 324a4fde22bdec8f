source [file join [file dirname [info script]] setup.tcl]

namespace eval ddbp {
  # Pins in a row along one edge, on every pitch_tracks-th track from start.
  # inward is 1 when the die lies above or right of the edge, -1 otherwise.
  proc place_edge_pins {names layer_name pitch_tracks start edge inward} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set width [microns [$layer getWidth]]
    set length [expr {max(4 * $width, [$layer getArea] / $width)}]
    set depth [expr {$edge + $inward * $length / 2}]

    set first [lsearch -sorted -integer -bisect $tracks [dbu $start]]
    if {[lindex $tracks $first] < [dbu $start]} {
      incr first
    }
    set positions {}
    foreach name $names {
      set along [microns [lindex $tracks [expr {$first + [llength $positions] * $pitch_tracks}]]]
      if {$vertical} {
        place_pin -pin_name $name -layer $layer_name -location [list $along $depth] -pin_size [list $width $length]
      } else {
        place_pin -pin_name $name -layer $layer_name -location [list $depth $along] -pin_size [list $length $width]
      }
      lappend positions $along
    }
    utl::info FLW 933 [format "%d pins on %s from %.3f to %.3f" [llength $names] $layer_name \
      [lindex $positions 0] [lindex $positions end]]
    return [list [lindex $positions 0] [lindex $positions end]]
  }

  proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
      set group {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && $name ni $found} {
          lappend group $name
        }
      }
      lappend found {*}[lsort -dictionary $group]
    }
    return $found
  }

  set block [ord::get_db_block]

  # SLOT SIZES
  set master [[ord::get_db] findMaster $tile_master]
  set tile_width [microns [$master getWidth]]
  set tile_height [microns [$master getHeight]]
  lassign [slot_size $tile_width $tile_height] slot_width slot_height margin channel
  set corner_x [expr {$logic_columns * $slot_width}]
  set corner_y $slot_height
  utl::info FLW 930 [format "tile %.3f x %.3f, slot %.3f x %.3f, margin %.3f, channel %.3f,\
    inner corner at %.3f %.3f" $tile_width $tile_height $slot_width $slot_height $margin $channel $corner_x $corner_y]

  # OUTLINE
  # DIE_AREA was computed by make from the LEF text. It must be the L of the
  # master that was read here.
  set die {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend die [format "%.3f %.3f" [microns [$point getX]] [microns [$point getY]]]
  }
  set expected {}
  foreach {x y} [outline $tile_width $tile_height 0.0] {
    lappend expected "$x $y"
  }
  if {[lsort -unique $die] ne [lsort -unique $expected]} {
    utl::error FLW 931 "die outline {[lsort -unique $die]} is not the L {[lsort -unique $expected]}"
  }

  # TILES
  set used {}
  foreach inst [instances_of $tile_master] {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index] || ![dict exists $tile_slots $index]} {
      utl::error FLW 932 "[$inst getName] has no slot"
    }
    lassign [dict get $tile_slots $index] row column
    set x [expr {($column - 1) * $slot_width + $margin}]
    set y [expr {$row * $slot_height + $channel}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend used $index
    utl::info FLW 934 [format "%s in row %d column %d at %.3f %.3f" [$inst getName] $row $column $x $y]
  }
  if {[lsort -integer $used] ne [lsort -integer [dict keys $tile_slots]]} {
    utl::error FLW 935 "tiles placed: [lsort -integer $used], slots: [dict keys $tile_slots]"
  }

  # Every tile pin must lie on a track of its layer, or the router finds no
  # access to it from the channel.
  set off_track 0
  foreach inst [instances_of $tile_master] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set layer [$box getTechLayer]
      set grid [[ord::get_db_block] findTrackGrid $layer]
      set centre [expr {[lindex [$inst getLocation] 0] + ([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
      set index [lsearch -sorted -integer -bisect $tracks $centre]
      if {$index < 0 || [lindex $tracks $index] != $centre} {
        incr off_track
      }
    }
  }
  if {$off_track > 0} {
    utl::error FLW 936 "$off_track tile pins off the tracks of their layer"
  }

  # PINS
  # place_pin -force_to_die_boundary moves a pin to the bounding box of the
  # die, which misses both inner edges of the L. The pins are given exact
  # boxes inside the die instead.
  set view [ports_matching {view_*}]
  place_edge_pins $view $view_layer $view_pitch_tracks \
    [expr {$corner_y + $corner_clearance}] $corner_x -1

  set patch [ports_matching {patch_*}]
  lassign [place_edge_pins $patch $patch_layer $patch_pitch_tracks \
    [expr {$corner_x + $corner_clearance}] $corner_y -1] first last
  if {$last > $corner_x + $margin} {
    utl::error FLW 936 "patch pins reach $last, beyond the margin at [expr {$corner_x + $margin}]"
  }

  set bottom [ports_matching $bottom_groups]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $bottom_layer]] getGridX]
  set track_pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set span [expr {([llength $bottom] - 1) * $bottom_pitch_tracks * $track_pitch}]
  set centre [expr {($logic_columns - 0.5) * $slot_width}]
  place_edge_pins $bottom $bottom_layer $bottom_pitch_tracks [expr {$centre - $span / 2}] 0.0 1

  set unplaced [expr {[llength [ports_matching *]] - [llength $view] - [llength $patch] - [llength $bottom]}]
  if {$unplaced != 0} {
    utl::error FLW 937 "$unplaced ports match none of the pin groups"
  }
}

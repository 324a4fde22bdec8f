source [file join [file dirname [info script]] .. lib macros.tcl]
source [file join [file dirname [info script]] outline.tcl]

namespace eval ddbp {
  # TILES
  variable tile_master ddbp_tile
  variable sram_master fakeregfile_128x64

  # Tile index to slot {row column}, row 0 being the lower one. Tiles are
  # numbered by distance from the top's slot (lower row, column 3) and take
  # the upper row, the lower row to the left and the lower row to the right
  # in turn, so that each arm holds near and far tiles and the drain, which
  # reads the tiles in index order, alternates between the arms.
  variable tile_slots {
    0 {1 3}
    1 {0 2}
    2 {0 4}
    3 {1 2}
    4 {0 1}
    5 {0 5}
    6 {1 1}
    7 {0 6}
  }

  # CLOCK
  variable lite_gate u_clock_reset.u_lite_gate.u_cell
  variable spine_master BUFx12f_ASAP7_75t_L
  variable spine_reach 60.0       ;# longest wire between spine buffers, um
  variable delay_master BUFx4_ASAP7_75t_L
  variable balance_tolerance 15.0 ;# ps at SS, about half a delay buffer
  variable far_sink 60.0          ;# farthest clock sink from its leaf buffer, um

  # PINS
  variable view_layer M4
  variable view_pitch_tracks 4
  variable patch_layer M3
  variable patch_pitch_tracks 2
  variable bottom_layer M3
  variable bottom_pitch_tracks 5
  variable bottom_groups {s_axil_* clk rst_n lite_phase scan_en test_mode scan_in* scan_out*}
  variable corner_clearance 0.54 ;# first pin from the inner corner

  # SRAM boxes {x0 y0 x1 y1} inside the tile, from the list written with its views
  proc sram_boxes {path} {
    set boxes {}
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 6} {
        lappend boxes [lrange $line 2 5]
      }
    }
    close $file
    return $boxes
  }

  # POWER
  variable m7_target_pitch 2.7   ;# the tile's M6 pitch
  variable power_pitch 6.0       ;# M8 and M9, for each rail
  variable bump_pitch 30.0       ;# for each rail
}

namespace eval ddbp {
  variable site_width 0.054
  # Tile origins lie on whole sites and on the M3 track pitch (0.036 um), so
  # that the tiles' M3 pins, placed on their own tracks, fall on the top's.
  variable origin_grid 0.108
  variable row_height 0.27
  variable tile_margin 6.0     ;# free strip left and right of a tile, at most
  variable channel_height 12.0 ;# routing channel under a row of tiles, at most
  variable core_inset 0.54     ;# two rows between the die edge and the rows
  variable slot_columns 6
  variable slot_rows 2
  variable logic_columns 3     ;# upper-row columns inside the die; the lower row spans all six

  proc grid_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
  }

  # Slot {width height margin channel} for a tile of the given size. The margin
  # and slot width are rounded down to the origin grid and the slot height to
  # whole rows, so that every tile origin and the inner corner sit on the
  # placement grid and no channel between tiles is wider than 12 um.
  proc slot_size {tile_width tile_height} {
    variable site_width
    variable row_height
    variable tile_margin
    variable channel_height
    variable origin_grid
    set margin [grid_down $tile_margin $origin_grid]
    set width [grid_down [expr {$tile_width + 2 * $margin}] $origin_grid]
    set height [grid_down [expr {$tile_height + $channel_height}] $row_height]
    return [list $width $height $margin [expr {$height - $tile_height}]]
  }

  # Outline of the L inset by the given amount, counter-clockwise from the
  # lower-left corner. The upper-right quarter is left out.
  proc outline {tile_width tile_height inset} {
    variable slot_columns
    variable slot_rows
    variable logic_columns
    lassign [slot_size $tile_width $tile_height] width height
    set right [expr {$slot_columns * $width - $inset}]
    set top [expr {$slot_rows * $height - $inset}]
    set corner_x [expr {$logic_columns * $width - $inset}]
    set corner_y [expr {$height - $inset}]
    set points [list $inset $inset $right $inset $right $corner_y $corner_x $corner_y $corner_x $top $inset $top]
    return [lmap value $points {format %.3f $value}]
  }

  # Width and height of a macro from the SIZE statement of its LEF
  proc lef_size {path macro} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern "MACRO\\s+$macro\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)\\s*;"
    if {![regexp $pattern $text -> width height]} {
      error "$path has no SIZE for $macro"
    }
    return [list $width $height]
  }
}

# From make: tclsh outline.tcl die|core|margin LEF prints the polygon for
# DIE_AREA or CORE_AREA, or the margin beside a tile.
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv request lef
  if {[catch {ddbp::lef_size $lef ddbp_tile} size]} {
    puts stderr "outline.tcl: $size"
    exit 1
  }
  lassign $size tile_width tile_height
  switch -- $request {
    die     { puts [ddbp::outline $tile_width $tile_height 0.0] }
    core    { puts [ddbp::outline $tile_width $tile_height $ddbp::core_inset] }
    margin  { puts [lindex [ddbp::slot_size $tile_width $tile_height] 2] }
    default {
      puts stderr "outline.tcl: unknown request $request"
      exit 1
    }
  }
}

source [file join [file dirname [info script]] setup.tcl]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 at 19. The stock value makes the tree builder and repair overbuild.
set_wire_rc -clock -layer M5

# TILE INSERTION DELAY
# Each tile's registers see its clock pin late by the clock-tree path of its
# view. A view written before the tile had a tree has no such path.
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *ddbp_tile_slow.lib]
set file [open $view]
set text [read $file]
close $file
set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
if {![regexp $pattern $text -> ::ddbp_tile_insertion]} {
  utl::error FLW 960 "$view has no clock-tree path"
}
regexp {time_unit\s*:\s*"1?([a-z]+)"} $text -> unit
utl::info FLW 961 "tile clock pins see $::ddbp_tile_insertion $unit of insertion delay at SS"

# HELD-BACK CLOCK PINS
# The tree builder puts the tiles and the lite gate on a macro tree of their
# own, which reached the far tiles 600 ps after the top's registers and the
# lite gate 300 ps after them. Their clock pins are taken off the clock net
# here. The clock stage gives each tile a spine of its own and hangs the lite
# gate on the register tree.
namespace eval ddbp {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set held_clock_pins {}
  foreach inst [instances_of $tile_master] {
    lappend held_clock_pins [list [$inst getName] clk]
  }
  lappend held_clock_pins [list $lite_gate CLK]
  foreach held $held_clock_pins {
    lassign $held name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      utl::error FLW 962 "$name/$pin is not on [$clock_net getName]"
    }
    $iterm disconnect
  }
  utl::info FLW 963 "[llength $held_clock_pins] clock pins held back from the tree builder"
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 at 19. The stock value makes the tree builder and repair overbuild.
set_wire_rc -clock -layer M5

# TILE INSERTION DELAY
# The tree builder takes each tile's clock pin as a sink and reaches it early
# by the clock-tree path of the tile's view. A view written before the tile
# had a tree has no such path, and the tiles' registers would then sit a whole
# tile tree behind the top's.
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *ddbp_tile_slow.lib]
set file [open $view]
set text [read $file]
close $file
set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
if {![regexp $pattern $text -> insertion]} {
  utl::error FLW 960 "$view has no clock-tree path"
}
regexp {time_unit\s*:\s*"1?([a-z]+)"} $text -> unit
utl::info FLW 961 "tile clock pins are sinks with $insertion $unit of insertion delay at SS"

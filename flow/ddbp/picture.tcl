read_db $::env(ODB_FILE)

# Tiles as outlines, the top's cells and pins, and no supply straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M3" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The spare pool is drawn highlighted.
select -type Inst -name spare_* -highlight 3

set die [[ord::get_db_block] getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $dbu}]
save_image -area $area -width 2400 $::env(IMAGE_FILE)

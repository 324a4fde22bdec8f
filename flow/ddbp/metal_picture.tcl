# The register file's corner of the top after the metal change: the spares
# that it uses, the nets that it routed again, and the spares left
read_db $::env(ODB_FILE)

# The wiring of the other nets hides the change, so only the cells and the
# highlighted nets are drawn.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set channel [open $::env(METAL_NETS)]
set edited [split [string trim [read $channel]] \n]
close $channel
set block [ord::get_db_block]
foreach name $edited {
  if {[$block findNet $name] ne "NULL"} {
    select -type Net -name $name -highlight 0
  }
}

# Spares named in the record, and the pool left
set channel [open $::env(METAL_RECORD)]
while {[gets $channel line] >= 0} {
  if {[regexp {^gate\s+(\S+)} $line -> spare]} {
    select -type Inst -name $spare -highlight 1
  }
}
close $channel
select -type Inst -name spare_regfile_* -highlight 3

save_image -area {202 0 228 44} -width 900 $::env(IMAGE_FILE)

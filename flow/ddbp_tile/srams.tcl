source [file join [file dirname [info script]] setup.tcl]

# SRAM BOXES
# The abstract covers the SRAMs, so their boxes are listed beside it for the
# top's power grid, which puts straps over every SRAM column.
set file [open [file join $::env(VIEW_OUT) ddbp_tile_srams.txt] w]
foreach inst [ddbp::instances_of $ddbp::sram_master] {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $file "[$inst getName] [$inst getOrient] [lmap value $corners {ddbp::microns $value}]"
}
close $file

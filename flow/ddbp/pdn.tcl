source [file join [file dirname [info script]] setup.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# SRAM COLUMNS
# Each SRAM column of the tile gets a VDD and a VSS strap on M7, centred on
# it. The straps between the columns keep the same pitch, close to that of
# the tile's M6 straps.
set columns {}
foreach box [ddbp::sram_boxes $::env(TILE_SRAMS)] {
  lassign $box x0 y0 x1 y1
  lappend columns [expr {($x0 + $x1) / 2}]
}
set columns [lsort -real -unique $columns]
# A stripe's offset places its centre line.
if {[llength $columns] != 2} {
  utl::error FLW 940 "SRAM columns at {$columns}, two expected"
}
lassign $columns left right
set m7_width 0.544
set m7_spacing 0.576 ;# VDD to VSS edge, 9 M7 tracks
set m7_pitch [expr {($right - $left) / round(($right - $left) / $ddbp::m7_target_pitch)}]
set m7_offset [expr {$left - $m7_spacing / 2 - $m7_width / 2}]
utl::info FLW 941 [format "M7 over each tile from %.3f at a pitch of %.4f, SRAM columns at %.3f and %.3f" \
  $m7_offset $m7_pitch $left $right]

# M8 AND M9
# An eighth of the slot height puts a VDD and a VSS strap on M8 into every
# channel, where the tile grid leaves M7 short. M9 follows the bumps, VDD
# centred at 15 + 30k um and VSS at 30k um.
set master [[ord::get_db] findMaster $ddbp::tile_master]
lassign [ddbp::slot_size [ddbp::microns [$master getWidth]] [ddbp::microns [$master getHeight]]] slot_width slot_height
set m8_width 1.6
set m8_pitch [expr {$slot_height / 8}]
set m9_width 1.6
set core [[ord::get_db_block] getCoreArea]
set core_x [ddbp::microns [$core xMin]]
set core_y [ddbp::microns [$core yMin]]

# CORE GRID
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {10.8} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width $m7_width -spacing $m7_spacing -pitch {10.8} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M8} -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$ddbp::m8_first - $core_y}] -starts_with POWER
add_pdn_stripe -grid {core} -layer {M9} -width $m9_width -spacing [expr {$ddbp::bump_pitch / 2 - $m9_width}] \
  -pitch $ddbp::bump_pitch -offset [expr {$ddbp::bump_pitch / 2 - $core_x}] -starts_with POWER
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# TILE GRID
define_pdn_grid -name {tile} -voltage_domains {CORE} -macro -cells $ddbp::tile_master -grid_over_boundary
add_pdn_stripe -grid {tile} -layer {M7} -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid {tile} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {tile} -layers {M7 M8}

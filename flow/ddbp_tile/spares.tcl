source [file join [file dirname [info script]] .. lib spares.tcl]

# SPARE POOL
# Ten clusters of 24 cells, about 1% of the tile's cells: one over each lane's
# merge, weight and accumulate registers, and four beside the port registers
# along the pin edge.
namespace eval ddbp {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [$block findNet scan_en]
  set port_clusters 4

  set regions [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_(merge|weight|accumulate)\.} $name -> lane unit]} {
      dict lappend regions lane${lane}_$unit $inst
    } elseif {[regexp {^(reset_n|tile_id_q|bc_|geo_|seq_|drn_)} $name]} {
      dict lappend regions ports $inst
    }
  }

  set pool {}
  foreach region [lsort [dict keys $regions]] {
    set count [expr {$region eq "ports" ? $port_clusters : 1}]
    lappend pool {*}[add_region_clusters $region [dict get $regions $region] $count $clock_net $scan_enable]
  }
  if {[dict size $regions] != 7} {
    utl::error FLW 974 "spare regions [dict keys $regions] found, 7 expected"
  }
  global_connect
  mark_spares $pool
  utl::info FLW 976 "spare pool of [llength $pool] cells in [expr {6 + $port_clusters}] clusters"
}

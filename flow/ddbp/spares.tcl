source [file join [file dirname [info script]] .. lib spares.tcl]

# SPARE POOL
# Nineteen clusters of 24 cells, about 3% of the top's own cells. Sixteen go
# to the units in proportion to their cells, each spread over its registers,
# and one sits in the channel of each arm.
namespace eval ddbp {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [$block findNet scan_en]
  set unit_clusters 16
  set arm_cluster_drop 3.0 ;# um below the tile edge, inside the 12 um channel
  set units {
    intake {u_intake.*}
    regfile {u_axil.* u_status.*}
    geometry {u_geometry.*}
    sequencer {u_sequencer.*}
    drain {u_drain.*}
  }

  set registers [dict create]
  set weights [dict create]
  dict for {unit patterns} $units {
    dict set registers $unit [named_cells $patterns 1]
    dict set weights $unit [unit_cell_count [dict get $registers $unit]]
  }
  set shares [share_clusters $weights $unit_clusters]

  set pool {}
  dict for {unit count} $shares {
    utl::info FLW 977 "unit $unit: [dict get $weights $unit] cells, [llength [dict get $registers $unit]] registers, $count clusters"
    lappend pool {*}[add_region_clusters $unit [dict get $registers $unit] $count $clock_net $scan_enable]
  }

  # ARMS
  # Synthesis merges the three copies of the broadcast and geometry registers
  # into one set, so the arms have no copy registers of their own. Each arm's
  # cluster sits in the channel below the middle tile of the arm, beside its
  # broadcast pins. The arms are the upper row and the lower row to either
  # side of the top's slot.
  set arm_tiles [dict create]
  foreach inst [instances_of $tile_master] {
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    lassign [dict get $tile_slots $index] row column
    set arm [expr {$row == 1 ? 0 : ($column < 3 ? 1 : 2)}]
    dict lappend arm_tiles $arm [list $column $inst]
  }
  foreach arm {0 1 2} {
    set tiles [lsort -integer -index 0 [dict get $arm_tiles $arm]]
    set tile [lindex $tiles [expr {[llength $tiles] / 2}] 1]
    set pin [[$tile findITerm bc_valid] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[[$tile getBBox] yMin] - [dbu $arm_cluster_drop]}]
    lappend pool {*}[add_spare_cluster spare_arm${arm}_0 $x $y $clock_net $scan_enable]
    utl::info FLW 973 [format "spare cluster spare_arm%d_0 at (%.1f, %.1f) um below %s" \
      $arm [microns $x] [microns $y] [$tile getName]]
  }

  # REVISION
  # Each ID bit's pair of tie cells goes beside the read-path cell that the
  # bit feeds.
  set revision_cells {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set pair [list [$block findInst spare_revision_${bit}_high] [$block findInst spare_revision_${bit}_low]]
    lappend revision_cells {*}$pair
    set load {}
    foreach inst $pair {
      set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
        }
      }
    }
    if {$load eq ""} {
      utl::error FLW 979 "revision bit $bit feeds no cell"
    }
    lassign [$load getLocation] x y
    foreach inst $pair {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
  }

  # The revision cells have been dont_touch since the floorplan, so the grid's
  # supply connection skipped them. They are released for global_connect and
  # marked again with the pool.
  foreach inst $revision_cells {
    $inst setDoNotTouch 0
  }
  global_connect
  mark_spares [concat $pool $revision_cells]
  utl::info FLW 976 "spare pool of [llength $pool] cells in [expr {$unit_clusters + 3}] clusters"
}

source [file join [file dirname [info script]] scan.tcl]

namespace eval ddbp {
  # CLUSTER MIX
  # Functions in RVT with a few in LVT, two BUFx4 and one INVx4 in LVT for hops
  # of up to 100 um, since an x1 cell drives only about 60 um within 304 ps at
  # SS, and one scan flop in eight cells.
  variable spare_mix {
    INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
    NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x2_ASAP7_75t_R
    AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
    XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
    INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L INVx4_ASAP7_75t_L
    SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  }
  variable spare_tie_low TIELOx1_ASAP7_75t_L
  variable spare_tie_high TIEHIx1_ASAP7_75t_L
  variable spare_cluster_rows 4

  # One cluster named name around {x y} in dbu. Gate inputs and flop D go to
  # the cluster's TIELO, flop CLK to the ungated clock and SE to the scan
  # enable, and SI and QN are left for the chain stitching. The TIEHI is
  # there for a later change. Returns the cluster's instances.
  proc add_spare_cluster {name x y clock_net scan_enable} {
    variable spare_mix
    variable spare_tie_low
    variable spare_tie_high
    variable spare_cluster_rows
    set block [ord::get_db_block]
    set db [ord::get_db]

    set low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${name}_tielo]
    set low_net [odb::dbNet_create $block ${name}_low]
    [$low findITerm L] connect $low_net
    set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${name}_tiehi]
    set cells [list $low $high]

    set index 0
    foreach master_name $spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 972 "no master $master_name for the spare cells"
      }
      set inst [odb::dbInst_create $block $master [format %s_%02d $name $index]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          SI { }
          default { $iterm connect $low_net }
        }
      }
      lappend cells $inst
      incr index
    }

    # Rows of equal width around the point. Detailed placement legalizes
    # them with the rest.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set total 0
    foreach inst $cells {
      incr total [[$inst getMaster] getWidth]
    }
    set row_width [expr {$total / $spare_cluster_rows}]
    set left [expr {$x - $row_width / 2}]
    set cursor $left
    set row_y [expr {$y - $spare_cluster_rows * $row_height / 2}]
    foreach inst $cells {
      if {$cursor - $left >= $row_width} {
        set cursor $left
        incr row_y $row_height
      }
      $inst setLocation $cursor $row_y
      $inst setOrient R0
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
    }

    return $cells
  }

  # DONT_TOUCH
  # OpenDB refuses to connect a pin of a dont_touch instance, and
  # global_connect skips one, so the pool is marked only once it is wired to
  # its supplies. Flops stay free of it, so that stitching and the tree
  # builder can connect them.
  proc mark_spares {cells} {
    foreach inst $cells {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          utl::error FLW 980 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
      }
      $inst setDoNotTouch 1
      if {[string match *_tielo [$inst getName]]} {
        [[$inst findITerm L] getNet] setDoNotTouch 1
      }
    }
  }

  # Median {x y} of the instances' places, in dbu
  proc median_point {insts} {
    set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
    set middle [expr {[llength $insts] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
  }

  proc is_register {inst} {
    return [regexp {^(SDFH|DFF|DLL|ICG)} [[$inst getMaster] getName]]
  }

  # Placed instances whose names match any of the patterns, registers only
  # when asked
  proc named_cells {patterns {registers_only 0}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {$registers_only && ![is_register $inst]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend found $inst
          break
        }
      }
    }
    return $found
  }

  # Cells of a unit: its registers and the logic that feeds them, back to
  # other registers, macros and ports. Synthesis names only the registers
  # after their unit.
  proc unit_cell_count {registers} {
    set seen [dict create]
    foreach inst $registers {
      dict set seen $inst 1
    }
    set queue $registers
    for {set next 0} {$next < [llength $queue]} {incr next} {
      foreach iterm [[lindex $queue $next] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set driver [$source getInst]
          if {[dict exists $seen $driver] || [is_register $driver] || [[$driver getMaster] isBlock]} {
            continue
          }
          dict set seen $driver 1
          lappend queue $driver
        }
      }
    }
    return [dict size $seen]
  }

  # Cluster counts in proportion to the weights, at least one each, by the
  # largest remainder
  proc share_clusters {weights total} {
    set sum [tcl::mathop::+ {*}[dict values $weights]]
    set left [expr {$total - [dict size $weights]}]
    set shares [dict create]
    set remainders {}
    dict for {key weight} $weights {
      set exact [expr {double($left) * $weight / $sum}]
      dict set shares $key [expr {1 + int($exact)}]
      lappend remainders [list $key [expr {$exact - int($exact)}]]
    }
    set given [tcl::mathop::+ {*}[dict values $shares]]
    foreach item [lsort -real -decreasing -index 1 $remainders] {
      if {$given >= $total} {
        break
      }
      dict incr shares [lindex $item 0]
      incr given
    }
    return $shares
  }

  # Clusters for one region: its registers cut into even runs left to right,
  # one cluster at the median of each run
  proc add_region_clusters {region registers count clock_net scan_enable} {
    set flops [lsort -integer -index 1 [lmap inst $registers {list $inst [lindex [$inst getLocation] 0]}]]
    set runs [even_runs [lmap flop $flops {lindex $flop 0}] $count]
    set cells {}
    set index 0
    foreach run $runs {
      lassign [median_point $run] x y
      lappend cells {*}[add_spare_cluster spare_${region}_$index $x $y $clock_net $scan_enable]
      utl::info FLW 973 [format "spare cluster spare_%s_%d at (%.1f, %.1f) um beside %d registers" \
        $region $index [microns $x] [microns $y] [llength $run]]
      incr index
    }
    return $cells
  }

  # SPARE PLACES
  # Detailed placement has legalized the pool with the rest. From here on no
  # later legalization may move it.
  proc fix_spares {} {
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
      }
    }
    utl::info FLW 975 "$fixed spare cells fixed in place"
  }
}

namespace eval ddbp {

  proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
  }

  proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }

  proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  # Instances of a master, sorted by name
  proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        lappend found $inst
      }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  }

  # Lane index from a flattened name such as gen_lane\[1\].u_lane.u_bank0.u_macro
  proc lane_of {inst} {
    if {![regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      utl::error FLW 901 "[$inst getName] has no lane index in its name"
    }
    return $lane
  }

  # SRAMs of each lane, bottom to top in the order of their hierarchy names
  proc sram_columns {master stack} {
    set columns [dict create]
    foreach inst [instances_of $master] {
      set slot -1
      foreach name $stack {
        if {[string first ".$name." [$inst getName]] >= 0} {
          set slot [lsearch -exact $stack $name]
        }
      }
      if {$slot < 0} {
        utl::error FLW 902 "[$inst getName] matches none of $stack"
      }
      dict set columns [lane_of $inst] $slot $inst
    }
    return $columns
  }

  # Box {x0 y0 x1 y1} in microns of the macro edge that carries the signal pins
  proc pin_edge {inst} {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
      return [list $x1 $y0 $x1 $y1]
    }
    return [list $x0 $y0 $x0 $y1]
  }
}

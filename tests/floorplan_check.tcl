namespace eval floorplan_check {
  variable passed 0
  variable failed 0
  variable empty_queries {}

  proc verdict {name problems} {
    variable passed
    variable failed
    if {[llength $problems] == 0} {
      puts "PASS $name"
      incr passed
      return
    }
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    if {[llength $problems] > 20} {
      puts "     ... [expr {[llength $problems] - 20}] more"
    }
    incr failed
  }

  proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }

  proc box_text {box} {
    return [format "(%.3f %.3f %.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# DESIGN
set results $::env(RESULTS_DIR)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# STARTING UTILIZATION
# Synthesised cells and macros over the core, from the synthesis statistics
set planned 54.0
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
set text [read $stat]
close $stat
set problems {}
if {![regexp "Chip area for module '\\\\$::env(DESIGN_NAME)': (\[0-9.\]+)" $text -> synth_area]} {
  lappend problems "no chip area in synth_stat.txt"
} else {
  set core_area [expr {[floorplan_check::microns [$core dx]] * [floorplan_check::microns [$core dy]]}]
  set utilization [expr {100.0 * $synth_area / $core_area}]
  puts [format "starting utilization %.2f%% (%.1f um2 in %.1f um2)" $utilization $synth_area $core_area]
  if {abs($utilization - $planned) > 1.0} {
    lappend problems [format "%.2f%% is more than a point from %.0f%%" $utilization $planned]
  }
}
floorplan_check::verdict "starting utilization" $problems

# SRAM COLUMNS
# Lane 0 is the left column, flipped (MY), lane 1 the right one in R0.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
if {[llength $macros] != 6} {
  lappend problems "[llength $macros] macros, 6 planned"
}
# A column may sit up to 0.2 um in from its core edge, where it clears the
# vertical tracks.
set column_reach 200
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {lane\\?\[(\d+)\\?\]} $name -> lane]} {
    lappend problems "$name has no lane in its name"
    continue
  }
  set orient [$inst getOrient]
  if {$lane == 0} {
    set planned_orient MY
    set inset [expr {[$box xMin] - [$core xMin]}]
  } else {
    set planned_orient R0
    set inset [expr {[$core xMax] - [$box xMax]}]
  }
  if {$orient ne $planned_orient} {
    lappend problems "$name is $orient, planned $planned_orient"
  }
  if {$inset < 0 || $inset > $column_reach} {
    lappend problems "$name at [floorplan_check::box_text $box] is not in the lane $lane column"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
}
floorplan_check::verdict "macro orientation and column" $problems

# MACRO LEGALITY
set grid [$tech getManufacturingGrid]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$coordinate % $grid != 0} {
      lappend problems "[$inst getName] at [floorplan_check::box_text $box] is off the [floorplan_check::microns $grid] um grid"
      break
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
floorplan_check::verdict "macros on grid, inside the core and apart" $problems

# PINS
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend problems "[$bterm getName] has no pin"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$box yMin] != [$die yMin]} {
        lappend problems "[$bterm getName] at [floorplan_check::box_text $box] is not on the bottom edge"
      } elseif {[$layer getDirection] ne "VERTICAL"} {
        lappend problems "[$bterm getName] is on [$layer getName], which is not vertical"
      }
    }
  }
}
floorplan_check::verdict "signal pins on the bottom edge" $problems

# ROUTING LAYERS
set problems {}
set limit [[$tech findLayer M6] getRoutingLevel]
foreach setting {MAX_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    continue
  }
  set layer [$tech findLayer $::env($setting)]
  if {$layer eq "NULL"} {
    lappend problems "$setting = $::env($setting) is no layer"
  } elseif {[$layer getRoutingLevel] > $limit} {
    lappend problems "$setting = $::env($setting) is above M6"
  }
}
floorplan_check::verdict "routing layers up to M6" $problems

# SDC QUERIES
# Every query of the flow and mode SDCs must match something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::floorplan_check::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::floorplan_check::COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::floorplan_check::empty_queries "$::floorplan_check::sdc: COMMAND $args"
    }
    return $found
  }]
}

set sdc_files [lsort [glob [file join [file dirname $::env(SDC_FILE)] $::env(DESIGN_NAME)*.sdc]]]
set floorplan_check::sdc $::env(SDC_FILE)
source $::env(SDC_FILE)

# UNCONSTRAINED ENDPOINTS
# Checked against the flow SDC, before the mode files add their case analysis.
tee -variable setup_text -quiet {check_setup -verbose -unconstrained_endpoints}
puts $setup_text
set problems {}
foreach line [split $setup_text "\n"] {
  if {[regexp -nocase {unconstrained} $line]} {
    lappend problems [string trim $line]
  }
}
floorplan_check::verdict "no unconstrained endpoint" $problems

foreach file $sdc_files {
  if {$file ne $::env(SDC_FILE)} {
    set floorplan_check::sdc $file
    source $file
  }
}
floorplan_check::verdict "SDC queries all match ([llength $sdc_files] files)" $floorplan_check::empty_queries

# SUPPLY PINS
# Each supply pin is on a net of its kind, and each macro has vias from its
# M4 supply pins up to the grid on both nets.
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set vias 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] &&
            [[$via getBottomLayer] getName] eq "M4"} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend problems "[$inst getName] has no via from its M4 pins on [$net getName]"
    }
  }
}
floorplan_check::verdict "supply pins connected" $problems

# The port that drives a net through buffers, or an empty string
proc floorplan_check::source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# SCAN CHAINS
# Every flop is a scan flop with its enable on scan_en, and each scan_in port
# starts a chain of flops that ends at the scan_out port of the same number.
set problems {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master]} {
    lappend problems "[$inst getName] is a plain $master"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  incr flops
  set enable [[$inst findITerm SE] getNet]
  if {[floorplan_check::source_port $enable] ne "scan_en"} {
    lappend problems "[$inst getName] has its SE off scan_en"
  }
}
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set visited [dict create]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        incr length
        break
      }
      if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$inst findITerm Y] getNet]
        break
      }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} {
      break
    }
    dict set visited [$next getName] 1
    set net $next
  }
  set ends {}
  foreach out [$net getBTerms] {
    lappend ends [$out getName]
  }
  if {"scan_out\[$chain\]" ni $ends} {
    lappend problems "chain $chain ends at [$net getName] after $length flops, not at scan_out\[$chain\]"
  }
  incr chained $length
}
if {$chained != $flops} {
  lappend problems "$chained of $flops scan flops are on the chains"
}
floorplan_check::verdict "scan chains ($flops flops)" $problems

puts "floorplan_check: $floorplan_check::passed passed, $floorplan_check::failed failed"
if {$floorplan_check::failed > 0} {
  exit 1
}

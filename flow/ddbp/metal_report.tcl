# Slew, span and slack on the nets that the metal change
# edited, at one corner, on parasitics extracted from its routed database
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $::env(ECO_CORNER)]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_INPUT)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
sta::worst_slack_cmd max

set block [ord::get_db_block]
set channel [open $::env(METAL_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel

set file [open $::env(ECO_OUTPUT) w]
puts $file "net\tdriver\tloads\tspan_um\tslew_ps\tendpoint\tsetup_ps\thold_ps"
foreach name $names {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    continue
  }
  # The span of the net's pins (half the perimeter of their bounding box)
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span 0.0
  if {[llength $xs]} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  }
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    continue
  }
  set driver "-"
  set slew 0.0
  set loads 0
  set endpoints {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
    } else {
      incr loads
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "D"} {
        lappend endpoints $pin
      }
    }
  }
  set endpoint "-"
  set setup "-"
  set hold "-"
  foreach pin $endpoints {
    set endpoint [get_full_name $pin]
    set setup [format %.1f [get_property $pin slack_max]]
    set hold [format %.1f [get_property $pin slack_min]]
  }
  puts $file [format "%s\t%s\t%d\t%.1f\t%.1f\t%s\t%s\t%s" $name $driver $loads $span \
    $slew $endpoint $setup $hold]
}
close $file

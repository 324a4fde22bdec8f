set root [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc existing {path} {
  if {![file isfile $path]} { error "missing file $path" }
  return [file normalize $path]
}

# INPUTS
set corner [setting SRAM_SKEW_CORNER]
set netlist [existing [setting SRAM_SKEW_NETLIST]]
set spef [existing [setting SRAM_SKEW_SPEF]]
set sdc [existing [setting SRAM_SKEW_SDC]]
set table [file normalize [setting SRAM_SKEW_TABLE]]
set libs [lmap lib [setting SRAM_SKEW_LIBS] { existing $lib }]
set tile_cell ddbp_tile
set sram_cell fakeregfile_128x64

# DESIGN
suppress_msg 1212
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design -no_black_boxes $tile_cell

set channel [open $spef r]
set divider /
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  if {[string match {\*D_NET*} $line]} break
}
close $channel
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
set ::clock_tree_built 1
cd $root
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# SRAMS AND REGISTERS
set srams {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance ref_name] eq $sram_cell} { lappend srams [get_full_name $instance] }
}
set srams [lsort $srams]
if {![llength $srams]} { error "$tile_cell holds no $sram_cell" }

# Macros count as registers in OpenSTA, so their clock pins are taken out of
# the launch points. A path from one SRAM to another is then left out.
set flops {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_cell} { lappend flops $pin }
}
foreach pin $flops {
  set flop([get_full_name $pin]) 1
  set flop_cell([get_full_name [get_cells -of_objects $pin]]) 1
}

# Clock arrival at a pin for the clock's rising edge, early (min) or late (max)
proc latency {pin side} {
  set key [get_full_name $pin],$side
  if {[info exists ::latency($key)]} { return $::latency($key) }
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
    lappend found [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
  }
  $paths finish
  if {![llength $found]} { error "no clock reaches [get_full_name $pin]" }
  set ::latency($key) [tcl::mathfunc::$side {*}$found]
  return $::latency($key)
}

# The clock pin that launched a path, found among the path's pins
proc launch_pin {end} {
  foreach pin [lreverse [[$end path] pins]] {
    if {[info exists ::flop([get_full_name $pin])]} { return $pin }
  }
  return ""
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Register pairs of a set of paths, each with its worst slack, its skew and
# its path end. Skew is capture minus launch latency, each on the side the
# check uses (setup: late launch, early capture; hold: early launch, late
# capture).
proc pairs {ends side {start ""}} {
  set found {}
  foreach end $ends {
    if {[$end check_role] ni {setup hold}} continue
    set launch [expr {$start eq "" ? [launch_pin $end] : $start}]
    if {$launch eq ""} continue
    set capture [$end pin]
    set skew [expr {[$end target_clk_delay] - [latency $launch $side]}]
    set key "[get_full_name $launch] [get_full_name $capture]"
    set slack [$end slack]
    if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
      dict set found $key [list $slack $skew $end]
    }
  }
  return $found
}

# CRPR credit of a path, read from its report since PathEnd does not give it.
# The body is passed as a list, because with_output_to_variable runs it in
# its own frame.
sta::set_report_path_format full_clock_expanded
proc crpr {end} {
  with_output_to_variable report [list sta::report_path_end $end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $report -> value]} {
    error "no CRPR line in the report of a path to [get_full_name [$end pin]]"
  }
  return [expr {abs($value)}]
}

proc paths_into {pins side} {
  find_timing_paths -path_delay $side -from $::flops -to $pins \
    -group_path_count 1000000 -endpoint_path_count 100000 -unique_paths_to_endpoint
}

proc paths_out_of {pin side} {
  set ends [find_timing_paths -path_delay $side -from $pin \
    -group_path_count 1000000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
  lmap end $ends {
    set cell [get_cells -quiet -of_objects [$end pin]]
    if {$cell eq "" || ![info exists ::flop_cell([get_full_name $cell])]} continue
    set end
  }
}

proc stats {values} {
  if {![llength $values]} { return {- - -} }
  set sum [tcl::mathop::+ {*}$values]
  list [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]] [ps [expr {$sum / [llength $values]}]]
}

proc worst {pairs} {
  if {![dict size $pairs]} { return - }
  ps [tcl::mathfunc::min {*}[lmap {key value} $pairs { lindex $value 0 }]]
}

# MEASURE
# Rows are per SRAM clock pin and direction: "in" for paths the SRAM captures,
# "out" for read data the SRAM launches into lane registers. The skews leave
# out uncertainty and the CRPR credit, whose largest value is given apart.
set inputs(rclk) {raddr_in* ren_in}
set inputs(wclk) {waddr_in* wdata_in* wmask_in* wen_in}
set columns {corner sram pin direction gate gate_cell latency_early latency_late paths \
  hold_skew_min hold_skew_max hold_skew_mean setup_skew_min setup_skew_max setup_skew_mean \
  hold_slack setup_slack crpr_max}
file mkdir [file dirname $table]
set output [open $table w]
puts $output [join $columns \t]
set empty 0
foreach sram $srams {
  foreach clock_pin {rclk wclk} {
    set pin [get_pins $sram/$clock_pin]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} { error "$sram/$clock_pin has no single driver" }
    set gate [get_full_name [get_cells -of_objects $driver]]
    set gate_cell [get_property [get_cells -of_objects $driver] ref_name]
    set data [get_pins [lmap name $inputs($clock_pin) { string cat $sram/ $name }]]

    set directions in
    if {$clock_pin eq "rclk"} { lappend directions out }
    set count 0
    foreach direction $directions {
      set credits {}
      foreach side {min max} {
        if {$direction eq "in"} {
          set found($side) [pairs [paths_into $data $side] $side]
        } else {
          set found($side) [pairs [paths_out_of $pin $side] $side $pin]
        }
        dict for {key value} $found($side) { lappend credits [crpr [lindex $value 2]] }
      }
      incr count [dict size $found(min)]
      set row [list $corner $sram $clock_pin $direction $gate $gate_cell \
        [ps [latency $pin min]] [ps [latency $pin max]] [dict size $found(min)] \
        {*}[stats [lmap {key value} $found(min) { lindex $value 1 }]] \
        {*}[stats [lmap {key value} $found(max) { lindex $value 1 }]] \
        [worst $found(min)] [worst $found(max)] [format %.1f [tcl::mathfunc::max 0 {*}$credits]]]
      puts $output [join $row \t]
      puts [join $row \t]
    }
    if {!$count} { incr empty }
  }
}
close $output

# RESULT
set verdict [expr {$empty ? "FAIL" : "PASS"}]
puts "sram skew $corner: [expr {2 * [llength $srams]}] clock pins, $empty without a register path: $verdict"
if {$empty} { exit 1 }

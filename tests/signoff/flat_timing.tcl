set started [clock seconds]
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
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc [existing [setting FLAT_SDC]]
set top_netlist [existing [setting FLAT_TOP_NETLIST]]
set top_spef [existing [setting FLAT_TOP_SPEF]]
set tile_netlist [existing [setting FLAT_TILE_NETLIST]]
set tile_spef [existing [setting FLAT_TILE_SPEF]]
set work [file normalize [setting FLAT_WORK]]
set libs [lmap lib [setting FLAT_LIBS] { existing $lib }]
set top_cell ddbp
set tile_cell ddbp_tile
set sram_cell fakeregfile_128x64
file mkdir $work/liberty

# LIBRARIES
# The condition on the clock gates' falling CLK to GCLK arc is dropped from a
# copy of the Liberty file. Where scan_en or test_mode holds a gate open the
# condition is true, and OpenSTA then disables the rising arc, which would
# leave every register behind the gate unclocked in shift mode.
suppress_msg 1212
set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
foreach lib $libs {
  set channel [open $lib rb]
  if {[string match *.gz $lib]} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  if {[regsub -all $pattern $text {\1} text]} {
    set lib $work/liberty/[file rootname [file tail [string map {.gz ""} $lib]]].lib
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    puts "mended clock gate arcs in [file tail $lib]"
  }
  read_liberty $lib
}

# NETLISTS
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes $top_cell

# Tile copies
set tiles {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $tile_cell} { lappend tiles [get_full_name $instance] }
}
if {![llength $tiles]} { error "$top_cell holds no instance of $tile_cell" }
puts "tile copies: [llength $tiles] ([join $tiles {, }])"

# PARASITICS
# Each SPEF is read with the network split at the file's own divider, because
# a flat layout with slashes in its names gets another one in the header.
proc read_parasitics {spef {path ""}} {
  set channel [open $spef r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $channel
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
}

proc read_all_parasitics {} {
  read_parasitics $::top_spef
  foreach tile $::tiles { read_parasitics $::tile_spef $tile }
}

read_all_parasitics

# PORT BUDGET REFERENCE
# The plan counts the top's port budgets from the mean clock arrival at its
# port registers. The SDC asks the sign-off's helper for the register nearest
# the mean of all registers on the clock. In the top's sign-off, an OpenROAD
# session, the tiles are blocks read by their views, so that mean is the top's
# own registers'. Here each tile copy is a netlist, its registers outnumber the
# top's, and the mean moved into the tiles: in the first 1.1 build the chosen
# reference was a tile register about 80 ps ahead of the top's port registers,
# against which hold at FF read 5.4 ps short at u_intake.bc_data[50]. So each
# time the helper is sourced, its register list is wrapped to leave out every
# register inside a tile copy, as the top's sign-off does. Only the choice of
# reference changes; every path is still timed.
namespace eval ::flat {
  variable left_out 0
  proc leave_out_tiles {} {
    catch {rename ::clock_arrival::latencies_all {}}
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      set ::flat::left_out 0
      dict for {clock pins} [latencies_all $skip] {
        dict for {pin corners} $pins {
          if {[lindex [split [sta::get_full_name $pin] /] 0] in $::tiles} {
            incr ::flat::left_out
            continue
          }
          dict set found $clock $pin $corners
        }
      }
      return $found
    }
  }
}
rename source ::flat::source_file
proc source {args} {
  set result [uplevel 1 [list ::flat::source_file {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    ::flat::leave_out_tiles
    incr ::flat::wrapped
  }
  return $result
}
set ::flat::wrapped 0

# CONSTRAINTS
# The tree counts as built and the parasitics are read ahead of the SDC,
# because its port budgets measure the mean clock arrival.
set ::clock_tree_built 1
cd $root
source $sdc
cd $work
rename source {}
rename ::flat::source_file source
if {!$::flat::wrapped} { error "the SDC sourced no port budget helper" }
if {![array exists ::clock_arrival::chosen]} { error "the SDC chose no port budget reference" }
foreach key [array names ::clock_arrival::chosen] {
  if {[lindex [split [lindex [split $key ,] 1] /] 0] in $tiles} { error "port budget reference $key lies in a tile" }
}
puts "port budget references: registers inside the tile copies left out ($::flat::left_out clock pins in the last count)"

# Clocks and checks
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SRAM view is typical only, so its instances take 10% derates, not 5%.
set srams [get_lib_cells -quiet */$sram_cell]
if {![llength $srams]} { error "no Liberty cell $sram_cell" }
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Port budget references
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "port budgets of $clock count from $pin"
}

# The parasitics are read again after the SDC. Once it has asked for an
# arrival, each net keeps its reduced load model, which a later set_load
# would not reach.
read_all_parasitics

# ANNOTATION
# Drivers without a load (unused inputs, the tree's dummy loads) are left out
# of the count, since they have no parasitics to carry. A net is counted at
# its driver's level.
proc loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr count }
    }
    $edges finish
  }
  return $count
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing(top) 0
set missing(tile) 0
set unloaded 0
set counted 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    incr counted
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "unannotated driver $name is not in the design" }
  if {![loads $pin]} {
    incr unloaded
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[lsearch -exact $tiles [lindex [split $name /] 0]] >= 0 ? "tile" : "top"}]
  incr missing($level)
  if {$missing($level) <= 20} { puts "unannotated $level net at $name" }
}
if {$counted != 2} { error "report_parasitic_annotation gave no counts" }
puts "unannotated loaded nets: top $missing(top), tile $missing(tile) ($unloaded drivers without load left out)"

# SLACK
proc worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "no constrained $side path" }
  set end [lindex $ends 0]
  return [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
}

lassign [worst max] setup_slack setup_end
lassign [worst min] hold_slack hold_end

# WORST PATHS
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_clock_latency -include_internal_latency -digits 1

# RESULT
set unit [sta::unit_scale_abbrev_suffix time]
set verdict PASS
if {$setup_slack < 0 || $hold_slack < 0 || $missing(top) || $missing(tile)} { set verdict FAIL }
puts "session took [expr {[clock seconds] - $started}] s"
puts [format "flat %s %s: setup %.1f %s at %s, hold %.1f %s at %s, unannotated %d top %d tile: %s" \
  $mode $corner $setup_slack $unit $setup_end $hold_slack $unit $hold_end $missing(top) $missing(tile) $verdict]
if {$verdict ne "PASS"} { exit 1 }

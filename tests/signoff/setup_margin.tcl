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
set netlist [existing [setting MARGIN_NETLIST]]
set spef [existing [setting MARGIN_SPEF]]
set sdc [existing [setting MARGIN_SDC]]
set libs [lmap lib [setting MARGIN_LIBS] { existing $lib }]

suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design ddbp
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ENDPOINTS
# The lockup latches borrow from the next phase, so their D pins read zero
# slack and say nothing of the margin. Registers, tile pins and ports are
# taken without them, and the latch paths into the tiles on their own.
set latch_inputs [get_pins scan_lockup_*/D]
if {[llength $latch_inputs] == 0} {
  error "no lockup latch found"
}
set latch_names [lmap pin $latch_inputs {get_full_name $pin}]
set worst_register {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_full_name [get_property $end endpoint]]
  if {$pin in $latch_names} {
    continue
  }
  set worst_register [list [get_property $end slack] $pin [get_full_name [get_property $end startpoint]]]
  break
}
if {$worst_register eq ""} {
  error "no register endpoint timed"
}

set latch_paths [find_timing_paths -path_delay max -through [get_pins scan_lockup_*/Q] -group_path_count 1 -sort_by_slack]
if {[llength $latch_paths] == 0} {
  error "no path through a lockup latch timed"
}
set latch_end [lindex $latch_paths 0]
set worst_latch [list [get_property $latch_end slack] [get_full_name [get_property $latch_end endpoint]] \
  [get_full_name [get_property $latch_end startpoint]]]

report_checks -path_delay max -through [get_pins scan_lockup_*/Q] -format full_clock_expanded -digits 1
puts [format "setup margin: registers %.1f ps at %s from %s" [lindex $worst_register 0] \
  [lindex $worst_register 1] [lindex $worst_register 2]]
puts [format "setup margin: latches into tiles %.1f ps at %s from %s" [lindex $worst_latch 0] \
  [lindex $worst_latch 1] [lindex $worst_latch 2]]

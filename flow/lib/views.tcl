source [file join [file dirname [info script]] macros.tcl]

# LIBRARIES
# One corner a session. With several corners loaded the fast view is written
# with the slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
switch -- $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries $::env(TYPICAL_LIB_FILES) }
  default { utl::error FLW 920 "unknown view corner $corner" }
}
source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}

# DESIGN
read_db $::env(VIEW_SOURCE)
read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)
set stage [scan [file tail $::env(VIEW_SOURCE)] %d]
set spef [file rootname $::env(VIEW_SOURCE)].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# TIMING VIEW
file mkdir $::env(VIEW_OUT)
set design [[ord::get_db_block] getName]
set library [file join $::env(VIEW_OUT) ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $library

# Before the clock tree is built, the model's clock-tree path holds the delay
# of the unbuffered gated branches (2.8 ns at SS), and the top takes it off
# every clock-to-output arc while its clock is ideal. The path is left out
# until the tile has a tree.
if {$stage < 4} {
  set file [open $library]
  set text [read $file]
  close $file
  set pattern {\n *timing\(\) \{\n *timing_sense : [a-z_]+;\n *timing_type : (?:min|max)_clock_tree_path;\n(?: *cell_(?:rise|fall)\(scalar\) \{\n *values\("[-0-9.]+"\);\n *\}\n)+ *\}}
  set removed [regsub -all $pattern $text {} text]
  if {$removed != 2} {
    utl::error FLW 922 "$removed clock-tree paths found in $library, 2 expected"
  }
  set file [open $library w]
  puts -nonewline $file $text
  close $file
}

# ABSTRACT
# The abstract comes with the slow view. The level may add its own files.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_OUT) $design.lef]
  if {[info exists ::env(VIEW_EXTRA_TCL)]} {
    source $::env(VIEW_EXTRA_TCL)
  }
}
utl::info FLW 921 "$design views for $corner from $::env(VIEW_SOURCE) in $::env(VIEW_OUT)"

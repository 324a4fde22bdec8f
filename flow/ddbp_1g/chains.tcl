source [file join [file dirname [info script]] setup.tcl]

# REGISTER GROUPS
# Released for detailed placement (groups.tcl)
namespace eval ddbp {
  foreach group [register_groups] {
    foreach inst [group_registers [lindex $group 1]] {
      $inst setPlacementStatus PLACED
    }
  }
}

source [file join [file dirname [info script]] .. ddbp chains.tcl]

# SCAN INPUT BUFFERS
# Timing-driven placement buffers each scan_in net toward the tile whose
# chain it fed before stitching, and the stitching keeps those buffers in
# front of the chain's first flop. The first trial's scan_in[24] ran through
# four of them, to the upper row and back, to a flop 25 um from its pin
# (-12.6 ps after the tree). They are removed here, and repair buffers the
# nets again as they now run.
namespace eval ddbp {
  set detours {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while 1 {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        break
      }
      set buffer [lindex $loads 0]
      if {![string match input* [$buffer getName]]} {
        lappend detours [$buffer getName]
      }
      set net [[$buffer findITerm Y] getNet]
    }
  }
  # The stitching changed nets since the placer's last estimate.
  estimate_parasitics -placement
  if {[llength $detours] > 0} {
    remove_buffers {*}$detours
  }
  utl::info FLW 1003 "[llength $detours] buffers removed from the scan_in nets"
}

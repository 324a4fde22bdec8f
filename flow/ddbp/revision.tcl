# REVISION TIE CELLS
# Dead-logic removal would delete the open tie cell of each ID bit, and tie
# repair would replace the driving one with a new cell at its load. Both are
# renamed for the spare inventory and kept with dont_touch.
namespace eval ddbp {
  set block [ord::get_db_block]
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {u_revision\.g_bit\\?\[(\d)\\?\]\.u_(high|low)$} [$inst getName] -> bit level]} {
      continue
    }
    $inst rename spare_revision_${bit}_$level

    # Synthesis leaves the unused cell on a net of its own, with no load.
    set output [$inst findITerm [expr {$level eq "high" ? "H" : "L"}]]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $output disconnect
      odb::dbNet_destroy $net
    }
    $inst setDoNotTouch 1
    incr kept
  }
  if {$kept != 16} {
    utl::error FLW 970 "$kept revision tie cells found, 16 expected"
  }
  utl::info FLW 971 "16 revision tie cells kept as spare_revision_*"
}

source [file join [file dirname [info script]] setup.tcl]

# REGISTER GROUPS
# Each group is set out in columns across its box and held there while the
# placer puts the logic around it. After global placement the groups are
# released, so that detailed placement legalizes them with the rest.
namespace eval ddbp {
  foreach group [register_groups] {
    lassign $group label pattern box columns
    set registers [group_registers $pattern]
    if {[llength $registers] == 0} {
      utl::error FLW 1001 "no register of $label found"
    }
    lassign $box x0 y0 x1 y1
    set rows [expr {int(ceil(double([llength $registers]) / $columns))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    set index 0
    foreach inst $registers {
      $inst setLocation [dbu [expr {$x0 + ($index % $columns) * $step_x}]] [dbu [expr {$y0 + ($index / $columns) * $step_y}]]
      $inst setPlacementStatus FIRM
      incr index
    }
    utl::info FLW 1002 [format "%s: %d registers held in x %.1f to %.1f um, y %.1f to %.1f um" \
      $label [llength $registers] $x0 $x1 $y0 $y1]
  }
}

source [file join [file dirname [info script]] setup.tcl]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive in LVT. Both cells give QN
# as the inverse of the captured bit, so the function is unchanged. The
# resizer may have moved a flop to another flavour, which is undone here.
namespace eval ddbp {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(?:L|R|SL)$} $name -> drive]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    if {$scan_master eq "NULL"} {
      utl::error FLW 930 "no scan flop for $name"
    }

    # The cells differ in pins, so the flop is built again under its own name.
    set flop_name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
      dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $flop_name]
    dict for {pin net} $connections {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    incr swapped
  }

  set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
  if {$plain != 0} {
    utl::error FLW 932 "$plain flops are left without scan"
  }
  utl::info FLW 933 "$swapped flops swapped to SDFH, SE on scan_en"
}

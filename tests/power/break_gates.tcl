read_db $::env(ODB_IN)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks back from a macro clock pin through buffers and inverters, which the
# clock tree may have put behind a gate, to the ICG that drives it.
proc gate_of {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set iterm [lindex $inputs 0]
  }
  return NULL
}

# PORT GATES
set gates {}
set ungated {}
set icg_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr icg_count
  }
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set gate [gate_of $iterm]
    if {$gate eq "NULL"} {
      lappend ungated "[plain [$inst getName]] $pin"
    } else {
      lappend gates [list [plain [$inst getName]] $pin $inst $gate]
    }
  }
}
set gates [lsort -index 0 [lsort -index 1 $gates]]
puts "[llength $gates] macro clock pins behind an ICG, [llength $ungated] not, $icg_count ICG instances in all"
foreach pin $ungated {
  puts "no gate: $pin"
}
if {[llength $gates] == 0} {
  puts "BREAK GATES FAIL: no macro clock pin is driven through an ICG"
  exit 1
}
if {[llength $ungated] > 0} {
  puts "BREAK GATES FAIL: not every macro clock pin has its gate"
  exit 1
}
foreach entry $gates {
  set gate [lindex $entry 3]
  set shared [llength [lsearch -all -exact -index 3 $gates $gate]]
  if {$shared != 1} {
    puts "BREAK GATES FAIL: [plain [$gate getName]] gates $shared macro clock pins, not one"
    exit 1
  }
}

# GATE HELD OPEN
# The first port in name order gets its gate's enable tied high. An existing
# TIEHI output serves if there is one. Otherwise a new TIEHI is placed on the
# gate's own spot, which overlaps it, since only power is judged on this copy.
lassign [lindex $gates 0] open_macro open_pin open_inst open_gate
set high NULL
foreach inst [$block getInsts] {
  if {[string match TIEHI* [[$inst getMaster] getName]]} {
    set high [[$inst findITerm H] getNet]
    if {$high ne "NULL"} {
      break
    }
  }
}
if {$high eq "NULL"} {
  set master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
  set tie [odb::dbInst_create $block $master broken_gates_tie_high]
  $tie setLocation {*}[$open_gate getLocation]
  $tie setPlacementStatus PLACED
  set high [odb::dbNet_create $block broken_gates_high]
  [$tie findITerm H] connect $high
  puts "made [$tie getName] for a logic-1 net"
}
set enable [$open_gate findITerm ENA]
$enable disconnect
$enable connect $high
puts "BROKEN $open_macro $open_pin gate [plain [$open_gate getName]] held open by [plain [$high getName]]"

# PIN OFF ITS GATE
# The last port in name order that belongs to another macro
foreach entry [lreverse $gates] {
  if {[lindex $entry 0] ne $open_macro} {
    lassign $entry off_macro off_pin off_inst off_gate
    break
  }
}
set clock [[$off_gate findITerm CLK] getNet]
if {$clock eq "NULL"} {
  puts "BREAK GATES FAIL: [plain [$off_gate getName]] has no net on CLK"
  exit 1
}
set pin [$off_inst findITerm $off_pin]
$pin disconnect
$pin connect $clock
puts "BROKEN $off_macro $off_pin taken off gate [plain [$off_gate getName]] onto [plain [$clock getName]]"

write_db $::env(ODB_OUT)
puts "BREAK GATES DONE"

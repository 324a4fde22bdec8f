# Applies the metal change of eco/ddbp_metal.eco to the final top of release
# 1.2: spares take their new connections, placed cells keep master and place,
# and the nets whose pins changed are routed again from new global routes.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set edited_nets {}
set removed_nets {}

proc fail {message} {
  utl::error FLW 960 $message
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    utl::info FLW 961 "net $name created"
  }
  return $net
}

# Both nets of a pin that moves lose their wires.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    $old setDoNotTouch 0
    dict set ::edited_nets [$old getName] $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::edited_nets [$net getName] $net
}

# ROUTING LAYERS
# The change is routed within the top's own signal layers, so M8 and M9 keep
# only the grid.
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set tech [ord::get_db_tech]
if {[[$tech findRoutingLayer $max_layer] getName] ne $::env(MAX_ROUTING_LAYER) ||
    [[$tech findRoutingLayer $min_layer] getName] ne $::env(MIN_ROUTING_LAYER)} {
  fail "the database routes signals on levels $min_layer to $max_layer, not $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# RECORD
set gates {}
set pins {}
set revision {}
set channel [open $::env(METAL_RECORD)]
while {[gets $channel line] >= 0} {
  regsub {#.*$} $line {} line
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} {
    continue
  }
  switch -- [lindex $fields 0] {
    gate { lappend gates [lrange $fields 1 end] }
    pin { lappend pins [lrange $fields 1 end] }
    revision { lappend revision [lrange $fields 1 end] }
    default { fail "unknown record line: $line" }
  }
}
close $channel

global_route -start_incremental

# SPARES
# A spare's inputs leave its cluster's tie net and its output joins a net of
# the change. A spare flop keeps CLK, SE, SI and its QN in the scan chain:
# the record must name QN's net as it stands, and only D moves.
set masters [dict create]
foreach gate $gates {
  set name [lindex $gate 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    fail "$name is not a spare of this database"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [lindex $gate 1]} {
    fail "$name is a $master, not a [lindex $gate 1]"
  }
  $inst setDoNotTouch 0
  set flop [$inst getMaster]
  foreach connection [lrange $gate 2 end] {
    if {![regexp {^([^=]+)=(.+)$} $connection -> pin_name net_name]} {
      fail "bad connection $connection of $name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      fail "$name has no pin $pin_name"
    }
    set net [find_net $net_name]
    if {[$flop isSequential] && $pin_name ne "D"} {
      if {[$iterm getNet] ne $net} {
        fail "$name/$pin_name must stay on [[$iterm getNet] getName]"
      }
      continue
    }
    move_pin $iterm $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]] && ![$flop isSequential]} {
      fail "$name/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# MOVED PINS
foreach pin $pins {
  lassign $pin path net_name
  set split [string last / $path]
  set inst [$block findInst [string range $path 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    fail "no instance for $path"
  }
  set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    fail "$path is not an input pin"
  }
  move_pin $iterm [find_net $net_name]
}

# REVISION
# A bit's loads move to the other tie cell of its pair, and the cell that
# drove them is left with its output open, as the open cell of 1.2 was.
foreach bit_value $revision {
  lassign $bit_value bit value
  set driver [$block findInst spare_revision_${bit}_[expr {$value ? "high" : "low"}]]
  set open [$block findInst spare_revision_${bit}_[expr {$value ? "low" : "high"}]]
  set driver_pin [$driver findITerm [expr {$value ? "H" : "L"}]]
  set open_pin [$open findITerm [expr {$value ? "L" : "H"}]]
  set old [$open_pin getNet]
  if {$old eq "NULL" || [$driver_pin getNet] ne "NULL"} {
    fail "revision bit $bit is not driven by [$open getName] alone"
  }
  set net [find_net "u_axil.u_revision.g_bit\\\[$bit\\\].[expr {$value ? "high" : "low"}]"]
  $driver setDoNotTouch 0
  $open setDoNotTouch 0
  foreach iterm [$old getITerms] {
    if {$iterm ne $open_pin} {
      move_pin $iterm $net
    }
  }
  move_pin $driver_pin $net
  $open_pin disconnect
  dict unset edited_nets [$old getName]
  lappend removed_nets [$old getName]
  odb::dbNet_destroy $old
  $driver setDoNotTouch 1
  $open setDoNotTouch 1
  utl::info FLW 962 "revision bit $bit now $value from [$driver getName]"
}

# The cluster tie nets that spares left stay dont_touch for the spares
# still on them.
dict for {name net} $edited_nets {
  if {[string match spare_*_low $name] || [string match spare_*_high $name]} {
    $net setDoNotTouch 1
  }
}

# ROUTES
set wires 0
dict for {name net} $edited_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
global_route -end_incremental
utl::info FLW 963 "[llength $gates] spares and [llength $pins] pins connected, [llength $revision] revision bits moved;\
  [dict size $edited_nets] nets to route again ($wires wires removed): [join [lsort [dict keys $edited_nets]] {, }]"

# The nets that the change edited or removed, for the run record
set file [open $::env(ECO_DIR)/metal_nets.txt w]
puts $file [join [lsort [concat [dict keys $edited_nets] $removed_nets]] \n]
close $file
write_db $::env(ECO_OUTPUT)

source [file join [file dirname [info script]] setup.tcl]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 at 19. The stock value makes the tree builder and repair overbuild.
set_wire_rc -clock -layer M5

# SRAM PORT GATES
# The tree builder would give each SRAM port gate a branch of its own, which
# reaches the gate well before the registers. The gates are taken off the
# clock net here and hung on the register tree after it is built.
namespace eval ddbp {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]

  set ungated_flops {}
  foreach iterm [$clock_net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend ungated_flops [[$iterm getInst] getName]
    }
  }

  set sram_gates {}
  foreach inst [instances_of $sram_master] {
    foreach pin {rclk wclk} {
      set gate [port_gate $inst $pin]
      set iterm [$gate findITerm CLK]
      if {[$iterm getNet] ne $clock_net} {
        utl::error FLW 950 "[$gate getName]/CLK is not on [$clock_net getName]"
      }
      $iterm disconnect
      lappend sram_gates [list [$inst getName] $pin [$gate getName]]
    }
  }
  utl::info FLW 951 "[llength $sram_gates] SRAM port gates held back, [llength $ungated_flops] flops on the ungated tree"
}

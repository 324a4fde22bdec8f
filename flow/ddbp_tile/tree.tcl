source [file join [file dirname [info script]] setup.tcl]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 at 19. The stock value makes the tree builder and repair overbuild.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, which
# reaches them well before the registers. Their clock pins are taken off the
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

  set sram_clock_pins {}
  foreach inst [instances_of $sram_master] {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne $clock_net} {
        utl::error FLW 950 "[$inst getName]/$pin is not on [$clock_net getName]"
      }
      $iterm disconnect
      lappend sram_clock_pins [list [$inst getName] $pin]
    }
  }
  utl::info FLW 951 "[llength $sram_clock_pins] SRAM clock pins held back, [llength $ungated_flops] flops on the ungated tree"
}

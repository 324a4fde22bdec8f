source [file join [file dirname [info script]] .. lib macros.tcl]

namespace eval ddbp {
  # SRAMS
  variable sram_master fakeregfile_128x64
  variable sram_stack {u_bank0 u_bank1 u_window}  ;# bottom to top in each column
  variable column_orient {0 MY 1 R0}               ;# lane to orientation, pins face the lane logic

  # Strip beside each pin edge kept free of logic for later hold buffers.
  # 144 input pins x 5 BUFx2 (0.073 um2) is 52 um2 a macro, a strip of 1.6 um
  # along the 33.6 um edge when packed, so 3 um leaves room for legalisation.
  variable buffer_strip 3.0
  variable sram_clock_reach 1.5 ;# SRAM port gate from the pin edge, past the 1 um halo
  variable gate_master_pattern ICG*
  # The wrapper's ICGx1 would drive a 25 fF SRAM clock pin with 291 ps of slew
  # at SS, beyond the SRAM's timing tables (227 ps). ICGx3 gives about 105 ps.
  variable sram_gate_master ICGx3_ASAP7_75t_L

  # The clock gate that drives an SRAM clock pin, found through the pin's net
  proc port_gate {inst pin} {
    variable gate_master_pattern
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 953 "[$inst getName]/$pin is not connected"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
        if {![string match $gate_master_pattern [[$gate getMaster] getName]]} {
          utl::error FLW 954 "[$inst getName]/$pin is driven by [$gate getName], not by a clock gate"
        }
        return $gate
      }
    }
    utl::error FLW 955 "[$inst getName]/$pin has no driver"
  }

  # PINS
  variable pin_layer M3
  variable pin_pitch_tracks 5
  # The clock pin sits between the geo_ and seq_ groups, near the middle of the edge.
  variable pin_groups {bc_* geo_* clk seq_* drn_* rst_n tile_id* scan_en test_mode scan_in* scan_out*}

  # GRIDS
  variable row_height 0.27
}

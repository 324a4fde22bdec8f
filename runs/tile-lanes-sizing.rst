Tile size after the tree and the choice of LANES
================================================

The number of lanes is set by the placed count of one tile after scan, the
clock tree and hold repair, since hold buffers on the SRAM inputs and the tree
are a large share of it. We took the tile with ``LANES`` = 2 through scan
insertion, the tree and hold repair at both corners (run tile-cts-2).

.. list-table::
   :header-rows: 1

   * - stage
     - cells (taps aside)
     - flops
     - clock buffers
     - hold buffers
     - SLVT
     - logic area
   * - synthesis, no scan
     - 20,797
     - 3,301
     - 0
     - 0
     - 20.7%
     - 2,734 um2
   * - placement, scan and chains
     - 20,604
     - 3,301
     - 0
     - 0
     - 16.3%
     - 2,965 um2
   * - after tree and hold repair
     - 24,805
     - 3,301
     - 342
     - 3,861
     - 13.7%
     - 3,354 um2

With the 1,206 taps the tile holds 26,011 cells, against the plan of 26,000 a
tile. Eight tiles and about 10,000 cells of the top's own give about 208,000
cells without taps and 218,000 with them, against the plan of 223,000, before
routing repair.

A rough split of the tile (about 1,500 shared cells and 11,650 a lane) gives
about 13,200 a tile and 115,000 in all for one lane, and about 36,500 a tile
and 302,000 in all for three lanes. These two figures are estimates from that
split, not runs. ``LANES`` stays at 2.

Timing after the tree, with propagated clocks: setup +8.5 ps at SS (TNS 0),
hold +22.5 ps at SS and +9.8 ps at FF. Before repair hold was -116 ps at a
window SRAM's read address, 42 um from its clock leaf. The setup margin is
below the 25 ps that the plan keeps for the kit-update ECO.

Open points:

* The count of hold buffers by name (3,861) differs from the repair log's
  3,084 inserted, and the difference is not explained yet.
* Hold buffers come out as ``BUFx2_ASAP7_75t_R``, not LVT.
* Chains mix the gated lane branches and the ungated branch without lockup
  latches. Each hop is timed and repaired as an ordinary hold path because the
  flow's SDC leaves ``scan_en`` free, but the sign-off run in ``shift`` has not
  been made yet.

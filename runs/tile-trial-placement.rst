Tile trial placement
====================

The first full-size tile was taken through synthesis and placement at 900 MHz
with ideal clocks, to check the floorplan and the long paths before any clock
tree work.

Synthesis gave 20,803 cells (3,301 flops, 2 clock gates, 6 SRAMs) and
4,385.3 um2, of which 2,699.9 um2 are standard cells. The 75.4 x 108 um core
holds this at 54.2% starting utilization.

Cause and fix
-------------

The first placement missed setup at SS by 14.5 to 19.2 ps. The worst paths
started at ``tile_id``, which the tile read straight into its row decode for
``geo_`` and ``drn_``, so the 600 ps input budget left too little for the
decode and the compare. We register ``tile_id`` at its pin like every other
tile input (commit d516463); the interface note says so now.

A second comparison kept ``SYNTH_ARGS = -noabc`` and the empty adder map, which
placed 4.9 ps better than the stock synthesis script for the same area.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS
     - TNS
     - area
   * - tile-place-1, ``tile_id`` unregistered
     - -19.2 ps
     - not recorded
     - 4,385 um2
   * - tile-place-2, ``tile_id`` registered
     - +82.3 ps
     - 0
     - 4,385.3 um2
   * - tile-place-2-abc, stock synthesis script
     - +77.4 ps
     - 0
     - 4,388.8 um2

After placement the tile holds 20,463 standard cells (530 repair buffers and
260 port buffers among them) and 1,206 taps, with SLVT at 16.4% of the cells.
The worst path of tile-place-2 runs from the ``test_mode`` input through four
gates to a window SRAM's read enable. The worst register path ends in the
stepper at +129.6 ps.

Not checked here: clock tree, hold, IR drop, routing. The floorplan check
passed (8 items) and the early sign-off run on the placed database passed
lock, placement, constrained, exceptions and sdc.

Top trial placement
===================

The top was synthesised with the tile as a black box and placed in the L
outline against views of the placed tile (with scan), at 900 MHz with ideal
clocks.

* Synthesis gave 9,878 cells of the top's own (1,274 um2), and placement
  10,630 cells (1,372 um2), taps and end caps aside: 9,612 in the top's slot,
  344 in the lower channel and 674 in the upper channel.
* The die is a true L: "IFP-0106 Initializing floorplan in polygon mode". The
  tile is 75.978 x 109.080 um, so a slot is 88.074 x 121.230 um and the
  bounding rectangle 528.444 x 242.460 um, less the upper-right three slots.
* Tiles are placed by distance from the top's slot: tile 0 upper column 3,
  1 lower 2, 2 lower 4, 3 upper 2, 4 lower 1, 5 lower 5, 6 upper 1, 7 lower 6.

Setup at SS was -21.0 ps (TNS -30.8 ps), within 5% of the period. Every
failing path runs from ``scan_en`` or ``test_mode`` into a far tile, under the
flow's own constraints which leave both free with a 500 ps budget; in the
sign-off modes both are constant. The top's own worst register path has
+437.9 ps.

Flight paths
------------

The plan limits a top-to-tile or tile-to-top flight to 60% of the period
(666.6 ps), from the launching clock edge to the capture check at the tile's
pin register, setup included.

.. list-table::
   :header-rows: 1

   * - tile (slot)
     - in
     - out
   * - 0 (upper 3)
     - 594.8 ps
     - 414.2 ps
   * - 3 (upper 2)
     - 651.2 ps
     - 492.5 ps
   * - 4 (lower 1)
     - 649.9 ps
     - 461.2 ps
   * - 6 (upper 1, farthest)
     - 670.2 ps
     - 579.5 ps
   * - 7 (lower 6, farthest)
     - 603.2 ps
     - 537.6 ps

In run top-place-1 the broadcast into tile 6 missed by 3.6 ps. Its path is
``u_intake.bc_data[41]`` (clock to output 114 ps), an INVx8 and a BUFx5, then
268 ps of wire with a slew of 798 ps at the tile pin, plus 110.8 ps of setup
inside the tile. One register drives all eight tiles, and the tile's view
gives its input pins no slew limit, so repair never buffers the long net.
A scratch repair with a 150 ps slew limit on every net reached 661 ps but
added 2,341 cells. We added a copy of the broadcast and geometry registers for each arm of the
L (468 flops, kept apart in synthesis), so that no register drives more than
three tiles, and the placer puts each copy toward its arm. The bench still
passes with 1,042 cycles a view.

.. list-table::
   :header-rows: 1

   * - run
     - worst flight in
     - worst flight out
     - tile 6 in
     - WNS at SS
     - top cells
   * - top-place-1, one broadcast register
     - 670.2 ps (tile 6)
     - 579.5 ps
     - 670.2 ps
     - -21.0 ps
     - 10,630
   * - top-place-2, a copy for each arm
     - 579.2 ps (tile 4)
     - 581.8 ps (tile 6)
     - 491.5 ps
     - -25.9 ps
     - 10,868

Every flight now has at least 84 ps to the limit. The WNS of top-place-2 is
again only the free ``scan_en`` and ``test_mode`` ports of the flow's
constraints reaching the far tiles (``g_tile[7].u_tile/scan_en`` at
-25.9 ps); both are constant in the sign-off modes, and shift runs at 10 ns.

Not run: the top's clock tree, routing and IR analysis at the bumps. A
scratch IR run at SS, fed on every M9 strap rather than at the bumps, showed
13.3 mV (2.1%) in the top's dense cluster, above the top's 1.4% share; it is
only a warning until the TT run at the bumps.

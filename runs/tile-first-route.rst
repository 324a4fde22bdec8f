Tile first route
================

The tile of run tile-cts-2 was taken on to global and detailed routing with
the stock routing stage, as the start of the first full pass.

Global routing finished with no overflow on any layer, 142,341 um of wire
and 25,244 nets in 9 minutes (M2 34%, M3 40%, M4 12%, M5 9% of the
resources, M6 almost unused).

The first detailed routing iteration then reported 14 nets it could not route:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net gen_lane\[0\].u_lane.u_bank0.read_data\[0\] in worker of routeBox ( 7980 0 ) ( 11970 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_9_clk_regs in worker of routeBox ( 7980 103740 ) ( 11970 107730 ).

Every one of them lies in the strip from x = 7.98 to 11.97 um, which is the
pin edge of lane 0's SRAM column, the one that is flipped (MY). Lane 1's
column, in R0, shows none.

Cause
-----

The macro's signal pins are 24 nm squares on M4 at the macro edge, with the
M4 obstruction 76 nm inside. The column was flush with the core edge at
x = 0.54 um, so the MY pins spanned x = 8.876 to 8.900 um, and the M5 track at
x = 8.892 um ran through every one of them. The router then gave each pin
its access by a via up to that one M5 track, along the macro edge, where
neighbouring pins 144 nm apart leave no room for all of them. The R0 pins
(x = 67.078 to 67.102 um) have no M3 or M5 track inside and are reached
sideways on M4, which works. Nothing else differs between the two edges: the
rows, taps, power straps and hold-buffer strips were checked in the database
and are alike.

Fix
---

The floorplan now moves each SRAM column inwards by the least amount that
leaves its pins with no M3 or M5 track inside (``track_free_shift`` in
``flow/lib/macros.tcl``). Lane 0 moves by 26 nm to x = 0.566 um; lane 1 stays.
The CI floorplan check allows a column up to 0.2 um in from its core edge.

Before the fix was written, the old global route was taken in a scratch
session with the three MY macros moved right by 30 nm (the first such place
worked out by hand) and detailed-routed for one iteration on 8 threads. It
finished that iteration with no DRT-0255 (7,901 ordinary violations after
iteration 0, which later iterations repair), where the original run had
stopped with 14.

.. list-table::
   :header-rows: 1

   * - run
     - lane 0 column x
     - DRT-0255 in iteration 0
   * - tile-route-1
     - 0.540 um
     - 14, routing stopped
   * - scratch, from tile-route-1's global route
     - 0.570 um
     - 0

Second route: pins off the M4 tracks
------------------------------------

With the columns clear of the vertical tracks, the second route (run
tile-route-2) met no DRT-0255 but converged slowly: 8,046 violations after
the first iteration and still 2,831 after the seventh, every one of them
within 2 um of an SRAM pin edge, on both columns, mostly on M4 and M5
(``Metal Spacing``, ``Rect Only``, ``eolKeepOut``). The pin centres were
12 nm off the M4 track grid (pin centre 60 nm above the macro origin, macros
at y = 0.54, 37.53 and 74.94 um, tracks at 12 + 48k nm), so every wire that
met a pin covered only half of it. The route was stopped.

The floorplan now moves each macro by whole rows until its pin centres lie on
M4 tracks: up from the bottom, down from the middle and the top, which puts
the macros at y = 2.16, 36.72 and 74.40 um. Each SRAM also got a clock buffer
of its own in the same rerun: hung on a leaf net of the register tree, the
lane 1 window SRAM's clock had arrived 110 ps after its registers at FF, and
global-route repair left its read enable 39.8 ps short of hold.

.. list-table::
   :header-rows: 1

   * - run
     - iteration 0
     - iteration 1
     - iteration 6
   * - tile-route-2, pins off track
     - 8,046
     - 3,764
     - 2,831
   * - tile-route-3, pins on track
     - 4,677
     - 401
     -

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
column, in R0, shows none. The cause is not found yet. The track grid does
not explain it: the MY pins (x 8.876 to 8.900 um) have an M5 track inside
them and the R0 pins (x 67.078 to 67.102 um) have neither an M3 nor an M5
track, yet only the MY side fails. Next we look at what lies over and beside
the MY pin edge (the M5 straps over the SRAM, the hold-buffer strip and the
cells placed against the macro) before routing again. The run had not
finished its detailed routing when this record was written, so its final
violation count is not known.

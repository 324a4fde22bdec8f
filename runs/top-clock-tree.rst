Top clock tree
==============

The top's first clock tree runs were made on a trial top built against views
of the tile after its clock tree (``TILE_VIEW_STAGE=4_cts``), before the top
had scan chains.

Stock tree
----------

With the tile clock pins as sinks and the insertion delay of the tile's view
(199 ps at SS), the tree builder made a macro tree of its own for the eight
tile pins and the lite gate, and a register tree for the top's 1,797 flops:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 9 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1797 sinks.
   [INFO CTS-0101]  Average sink wire length 369.58 um

The macro tree drove the tiles over long unbuffered wires. Tile 7's clock pin
saw 662 ps against 132 ps for the top's registers, so its registers ran
755 ps behind them. The lite gate sat on the same tree, 250 to 474 ps late,
and the clk-to-lite_clk paths into ``u_axil`` missed hold by 316 ps. Hold
repair then stopped with ``RSZ-0060 Max buffer count reached`` after 2,752
buffers. A second run with ``-macro_clustering_size 1
-distance_between_buffers 60`` gave 578 ps at tile 7, no better.

Spines and a balanced register tree
-----------------------------------

The tile pins and the lite gate are now taken off the clock net before the
tree builder runs (``flow/ddbp/tree.tcl``), and the clock stage
(``flow/ddbp/clock.tcl``) builds the rest:

* a root buffer at the clock port;
* a spine of six BUFx12f for each tile, spread evenly along its path from
  the root through the channels, so that near and far tiles see nearly the
  same latency;
* delay buffers at the start of the short spines, until every tile pin is
  within 15 ps of the latest;
* a chain of delay buffers ahead of the register tree, until the top's
  registers arrive the view's insertion delay after the latest tile pin;
* a buffer of its own for the lite gate, on the register-tree net that
  leaves the lite registers nearest the core registers.

The first version counted delay buffers at 15 ps and overshot, and hanging
the lite gate on a chain net after balancing moved the registers by 38 ps.
Counts are now rounded down with the step measured on the register chain,
and the lite gate is placed before balancing.

.. code-block:: text

   [INFO FLW-0966] balance round 1: tile pins 178.6 to 244.5 ps, registers 220.3 ps, 223.0 ps short, step 30.0 ps
   [INFO FLW-0966] balance round 5: tile pins 251.9 to 277.1 ps, registers 473.0 ps, 2.8 ps short, step 26.0 ps
   [INFO FLW-0969] lite registers 516.5 ps, core registers 473.1 ps

.. list-table::
   :header-rows: 1

   * - run
     - tile pins at SS
     - top registers
     - lite registers
     - hold after repair
   * - stock tree
     - up to 662 ps
     - 132 ps
     - 250 to 545 ps
     - repair stopped, -316 ps
   * - spines, balanced
     - 278 to 292 ps
     - 473 ps
     - 517 ps
     - +10.5 ps

After repair the tree stage had 883 hold buffers and setup of -91.1 ps, all
of it on ``test_mode`` and ``scan_en`` into the far tiles, which the flow's
constraints leave free and the sign-off modes hold constant.

Not settled: the balance loop ended on its sixth round with the registers
8 ps short and the tile pins 15 ps apart, and the lite registers are 43 ps
behind the core registers, which hold repair covers on the few crossing
paths. The balance is made at SS only; its effect at FF is seen only in the
sign-off run.

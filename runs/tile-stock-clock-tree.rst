Tile clock tree with stock settings
===================================

We ran the stock clock tree stage once on tile-place-2 to see the tree and the
hold picture before writing our own stage.

The tree builder made four branches of 48 to 61 buffers with 2 or 3 buffers
on every path and 22 delay buffers for balance. Timing repair after the tree
then failed in two ways:

.. code-block:: text

   [INFO RSZ-0046] Found 1143 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -386.652 | -77825.102 | geo_step_q[7]$_DFF_P_/D
   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.

Cause and fix
-------------

Every hold miss is at a pin register. The port budgets count from the mean
clock arrival, which the constraints read as zero while the clock is ideal.
Once the tree is in, the pin registers see their clock about 380 ps late
against an input that may change at zero, and hold repair cannot buffer its
way out of that. The fix is to read the constraints again once the tree is
built (``::clock_tree_built``), so that ``at_mean_arrival`` adds the tree's
mean latency, and to run repair only after that. The setup misses (-13.1 ps
at ``drn_data[46]``) come from the same cause on the output side.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - hold WNS
     - hold buffers
   * - tile-cts-1, stock stage
     - -13.1 ps
     - -237.4 ps
     - 4

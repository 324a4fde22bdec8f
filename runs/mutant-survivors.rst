Mutant survivors
================

The sign-off mutants check passed at both levels on the bench of commit
93096f4, with these survivors. Each got a better test where one can exist.

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - outcome
   * - ``ddbp`` 95
     - bank 1 write enable of tile 5 lane 1 ignores ``test_mode``
     - caught now: run ``steep`` raises ``test_mode`` while a view runs and
       while window beats are broadcast, and checks that neither the banks
       nor the window changed (fails at edge 34,445 with the mutant)
   * - ``ddbp`` 28
     - stepper ``row`` of tile 7 lane 0 held at 0
     - no test can catch it: ``row`` only ends the stepper's run after local
       row 3, and the merge takes no boundary after its own last row; a
       side-by-side random simulation of 20 million cycles (12,804 views)
       showed no output difference, and a formal equivalence run did not
       finish, so this rests on that argument
   * - ``ddbp_tile`` 29
     - stepper ``start`` stuck at 1 in the logic of ``active``, lane 1
     - of the same kind as 28, not analysed separately yet
   * - ``ddbp_tile`` 6
     - ``tile_id_q[2]`` inverted
     - the tile is tested through the top, where the mutant is in all eight
       copies, so tiles 0 to 3 and 4 to 7 trade rows consistently and every
       output is unchanged; only a bench of a single tile could catch it
   * - ``ddbp_tile`` 9
     - the lane clock gate's test enable inverted, so the gate is always open
     - the lane holds its state while idle, so a free-running lane clock
       changes no output; it costs only power

After the arm copies were added, the CI run on commit 78d7c69 drew one more
survivor at the top, ``ddbp`` 2: a bit of the tile-to-arm map inverted, so
tile 5 takes its geometry from another arm's copy. The copies hold equal
values every cycle by construction, so no input can show it.

A known weakness remains: no run checks that ``test_mode`` also blocks the
SRAM read enables, because the drain's held read data is not specified.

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
     - no test can catch it. The mutant sets ``active`` at every lane clock
       edge out of reset, so the stepper goes on making boundaries after
       local row 3 instead of stopping there. Those boundaries queue behind
       the 516 that the view needs, which are made in the same cycles as
       without the mutant, and the merge takes no boundary once its own last
       row has ended. The next ``start`` clears both valid bits of the queue
       and reloads the walk, and a reset still clears ``active`` first, so
       every view begins from the same state. With the mutant written by hand
       into every lane the bench passes all twelve runs, and no formal run
       was made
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

Run ``steep`` now also drains a patch with ``test_mode`` high. Every bank
then keeps the word of its last read on its output, so each row must leave as
one repeated word, whatever that word is. With ``&& !test_mode`` removed by
hand from the bank 0 read enable, the run fails at edge 37,257 (patch 4, row
0, beat 1 differs from beat 0).

Run ``steep`` now also checks the window read enable. A zero view clears
the banks, and in the view after it every row takes 112 voxel boundaries
before its first window cell, so for those merge steps the prefetch queue
holds words 0 and 1 and reads nothing. ``test_mode`` rises in that stretch
of local row 0 and falls in that of local row 1, after the last bank write of
row 0. The window then keeps word 1 on its output, so local row 1 of every
lane merges word 1 in place of word 0, which the scoreboard predicts, and
local row 0 stays zero. Both edges are timed from the STATUS read that first
sees the view running, about 50 edges inside the spans over which the run
passes on the RTL. With ``&& !test_mode`` removed by hand from the window
read enable, the run fails at edge 44,109 (patch 5, row 1, beat 56 holds the
sums of window word 0 where the model, with the held word, has zero).

Release 1.1
-----------

On the RTL of release 1.1 (commit a6de2d5, a clock gate on each SRAM port)
the mutants check passed at both levels with the release bars, before the
layout was routed: ``ddbp`` with survivors 2 and 28 and ``ddbp_tile`` with
survivors 6, 8 and 29. Survivors 2, 28, 6 and 29 are the ones above. The
configurations have no extra bench, so the bars are those of a release.

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - outcome
   * - ``ddbp_tile`` 8
     - the test enable of one SRAM port gate inverted, so that the gate is
       open at every edge in ``func``
     - the SRAM port changes nothing while its enable is low, so no output
       differs. The mutants check simulates a netlist that Yosys writes from
       the RTL, without the wrapper's assertions. With the mutant written by
       hand into every write gate, all twelve bench runs on the RTL fail on
       the assertion that a port clock edge comes with its enable or
       ``scan_en`` (``ddbp_sram_2p: write port clocked with its enable
       low``). On the final netlists ``make check-macro-power`` catches such
       a gate by the SRAM's power, and ``make check-macro-power-broken``
       shows it failing on a gate held open


Release 1.2
-----------

The mutants check ran on the RTL with the revision wrapper, at the top in
its function run and at the tile in its sign-off run of the first build of
1.2 (runs/release-1.2-build.rst). The draws gave the same survivors as 1.1:
``ddbp`` 2 and 28 (28 of 30 caught, 20 of 20 in control logic) and
``ddbp_tile`` 6, 8 and 29 (27 of 30 and 20 of 20). No mutant fell in
``ddbp_revision``.

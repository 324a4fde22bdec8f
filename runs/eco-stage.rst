Closing ECO stage
=================

The first full pass left the routed top with 48 pins over the 320 ps slew
limit (worst 403 ps at ``place5138/Y``), one pin at 92.98 fF against its
92.16 fF limit, and hold at -3.8 ps at FF on ``scan_in[11]`` into the scan
input of ``u_geometry.geo_inv[20]`` (First full pass, Top). The ECO that was
tried then on ``6_final.odb`` was stopped in its detailed routing. This
record gives the cause, the ECO stage that replaces it at both levels, and
its first runs on the first-pass databases.

Cause
-----

The stopped run (``build/ddbp/logs/asap7/ddbp/base/eco.log``) ended with:

.. code-block:: text

   [INFO FLW-0980] 0 nets routed again
       Completing 20% with 208124 violations.
       Completing 30% with 251679 violations.

We tested the candidates on the first-pass ``6_final.odb`` of the top in
scratch sessions on 4 threads. Each session read the database and ran
``detailed_route`` after the steps in the table, with no other change.

.. list-table::
   :header-rows: 1

   * - session
     - first pass of the router
   * - ``remove_fillers``, ``detailed_route``
     - ``Completing 20% with 6 violations``, 11 at its end (M1 and M2
       spacing)
   * - ``extract_parasitics``, ``remove_fillers``, ``detailed_route``
     - ``Completing 20% with 213013 violations``, stopped

Extraction alone reproduces the failure. ``extract_parasitics`` encodes
every routed wire of the block again. Over the 13,713 signal nets the wire
data went from 1,404,179 entries to 639,467, and in the DEF each net turns
from separate segments into one path through its vias. The router starts
from the wires in the database, and after extraction it reported violations
everywhere. The old script extracted in the same session that then routed
and wrote the database.

The other candidates do not hold:

* Fill: ``remove_fillers`` took out all 64,514 spacer cells before the
  edits. Besides them the database holds only the cells, taps, ties and
  tiles of the first pass, and the 30 obstructions and one blockage that it
  had at global routing.
* Nets without guides: in ``6_final.odb`` all 13,713 signal nets have both
  their wires and their global-route guides (132,356 guides).
* DRT-1231: not in the log.
* The router rerouting everything: track assignment covers every guide in
  both runs, but on the unchanged database the first pass kept the routed
  nets (6 violations at 20%, against 523 at the same point of the first
  full route).
* ``0 nets routed again`` is a miscount, not a cause. The repair removes the
  wires of the nets it changes itself (after its hold repair 81 more nets
  had no wire), so the script's own loop found none left to remove.

The old script also repaired hold with both corners loaded:

.. code-block:: text

   worst slack min -151.3
           0 |       0 |       0 |            0 |    +0.0% | -151.305 | -1045.817 | u_axil.s_axil_bvalid$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 44 hold buffers.

Sign-off reads -3.8 ps on one endpoint. The -151 ps endpoints are lite
registers, timed with the slow corner's latency up to the lite gate at the
fast corner.

The stage
---------

``make ddbp_tile-eco`` and ``make ddbp-eco`` run ``flow/lib/eco.tcl`` as a
chain of OpenROAD sessions of 4 threads on the level's first-pass
``6_final.odb``. Timing is judged with one corner's Liberty loaded, the
sign-off SDC of func, propagated clocks and parasitics extracted from the
session's input.

.. list-table::
   :header-rows: 1

   * - step
     - corner
     - does
   * - extract
     - none
     - extraction to SPEF, with no database written
   * - slow
     - SS
     - ``repair_design`` at the level's slew margin and a 10% capacitance
       margin
   * - extract
     - none
     - SPEF of the repaired database
   * - fast
     - FF
     - ``repair_timing -hold`` at the level's hold margin
   * - route
     - none
     - ``detailed_route``, which must end with no violation and no open
       net, then fill
   * - extract, check
     - SS, FF
     - setup, hold, slew and capacitance of the result, stopping on any
       miss

Both edit steps remove the fill, start the incremental global route and
estimate every net from it, then read the SPEF over it. Misses are found on
extracted parasitics, and a net that the repair changes is estimated from
its new global route. Every placed cell that the step did not add or resize
is ``LOCKED`` during ``detailed_placement`` and ``PLACED`` again after it.
The nets on the changed cells lose their wires, ``global_route
-end_incremental`` gives them guides, and the route step routes only nets
without wires. The result is ``6_1_fill.odb`` of the flow variant ``eco``,
with the first pass's flow SDC, and the flow's ``do-6_report do-gds`` finish
it. ``make ddbp-eco-before`` runs the same checks on the start database.

.. list-table::
   :header-rows: 1

   * - setting
     - tile
     - top
   * - slew margin of ``repair_design``
     - 15%
     - 20%
   * - hold margin at FF
     - 0 ps
     - 5 ps

On the top, global-route estimates read slews up to 37% under extraction
(median 9%, over the 225 drivers above 250 ps). With a 10% margin the
repair left 6 pins over at extraction, and with 20% none. The tile's worst
slew is 268 ps, under its 15% margin, and its worst hold at FF is +5.1 ps,
so its ECO should change nothing.

On the first-pass top the checks of the start database give sign-off's
figures: setup +53.0 ps at SS, hold -3.8 ps at FF, slew 83.2 ps over and
capacitance 0.54 fF over at SS. Shift is not judged by the stage. With
``scan_en`` held high OpenSTA passes no edge through the kit's clock gate
model, so the lite clock lost its latency up to the gate and hold in shift
read -221.2 ps at SS on the start database, where sign-off reads +22.6 ps.

Results
-------

Runs eco-tile-1 and eco-top-1 are the stage at commit de0c249 on the
first-pass databases, and their results were judged by ``signoff run
--only timing,routing,frozen,placement`` (folders ``build/signoff/eco-try``
and ``build/signoff/eco-try-tile``) on a copy of each level's configuration
in ``build/signoff-configs``, with ``[files]`` on the variant ``eco`` and a
``[frozen]`` section on the first-pass database (ports, logic, clock tree,
placement, pins, pin order, outline). The first-pass figures of the top are
from the same checks on the unchanged configuration
(``build/signoff/eco-base``), and its DRC figures from the first pass's whole
run.

.. list-table::
   :header-rows: 1

   * - top
     - first pass
     - eco-top-1
   * - router violations
     - 0
     - 0
   * - DRC on 265 of 1,325 windows
     - 0 (128,457 stock markers)
     - 0 (129,802 stock markers)
   * - pins over the slew limit
     - 48, worst 403.2 ps
     - 0, worst 310.6 ps (``place5473/Y``)
   * - pins over the capacitance limit
     - 1, 92.98 fF at FF
     - 0
   * - setup, func, SS / TT / FF
     - +53.0 / +191.9 / +264.7 ps
     - +60.6 / +201.6 / +274.4 ps
   * - hold, func, SS / TT / FF
     - +22.6 / +4.9 / -3.8 ps
     - +26.9 / +16.2 / +6.5 ps
   * - setup, hold in shift at SS
     - +4497.5, +22.6 ps
     - +4505.1, +26.9 ps
   * - hold in shift at FF
     - -3.8 ps
     - +6.5 ps
   * - cells
     - 13,120 placed
     - 40 added, 119 resized, 0 removed
   * - nets routed again
     -
     - 300 at sign-off
   * - run time, 4 threads
     -
     - 59 minutes, 48 of them in detailed routing

The slow step found 223 slews over the 20% margin. It resized 119 buffers
(95 BUFx3 to BUFx4, 14 BUFx2 to BUFx3, 9 BUFx3 to BUFx5, one to BUFx4f) and
added 34 repeaters (BUFx12f and BUFx16f) on the longest nets. The lockup
latches are on the don't-use list and kept their cells. The fast step added
6 hold buffers, five behind ``scan_in[9]``, ``[10]``, ``[11]``, ``[21]`` and
``[23]`` and one ahead of a scan input in the drain. The router started
from 304 nets without wires (40 of them new) and reported 3,587 violations
after its first pass, 44 after the second, 28 after the third and 0 after
the fourth. It changed 12 more nets that had kept their wires. Every one of
the 21 start cells that moved is a resized cell, and no cell changed its
placement status. With those 21 listed under ``except`` in the copy of the
configuration, ``signoff run --only drc,frozen`` passed both checks
(``build/signoff/eco-try-drc``, 78 minutes on 4 threads).

.. list-table::
   :header-rows: 1

   * - tile
     - first pass
     - eco-tile-1
   * - router violations
     - 0
     - 0
   * - setup, func, SS
     - +58.5 ps
     - +58.5 ps
   * - hold, func, FF
     - +5.1 ps
     - +5.3 ps
   * - cells changed
     -
     - 0
   * - nets routed again
     -
     - 24 at sign-off, 19 by the stage's count
   * - run time, 4 threads
     -
     - 37 minutes, 25 of them in detailed routing

With no cell changed, the router still found 31 violations in the routed
tile when it read it back (11 on the unchanged top, all metal spacing on M1
and M2) and rerouted the nets around them. Even a clean ECO therefore moves
a few untouched nets.

Load slew
---------

In the second full pass the top kept 48 scan-enable pins over the 320 ps
limit after its ECO. All were loads of one net, ``net6307``: a BUFx6f at
(241, 78) um with 90 SE loads spread over about 22 x 20 um, 17 fF of wire
and 72 to 95 fF of pins. The driver read 252 ps and the farthest load 395 ps
on the extracted parasitics. ``repair_design`` judges the driver's slew, and
252 ps lies inside the 20% margin, so it left the net alone.

The slow step now splits such nets before design repair (LOAD SLEW in
``flow/lib/eco.tcl``). A net with more than 24 loads and a load over the
margin has its loads halved along the longer side of their bounding box
until each group holds at most 24, and each group gets a BUFx4f at its
centre by ``insert_buffer -load_pins``. Two traps of ``insert_buffer`` on a
routed database had to be avoided: without ``-buffer_name`` it crashes in
naming the cell, and it legalises the new cell with the detailed placer,
which divides by zero unless ``detailed_placement`` has run in the session,
so the step runs it once with every cell locked.

On the rebuilt top of commit e3c7c8a (working tree, the same databases as
the closing run):

.. code-block:: text

   [INFO FLW-0981] ddbp before design repair, 0 cells swapped at slow: setup 54.9 ps, hold -54.0 ps, slew -145.0 ps and capacitance 5.61 fF from their limits
   [INFO FLW-0998] net7447: 81 loads, worst 264.7 ps against 256.0 ps, split in 4 groups
   [INFO FLW-0998] net6307: 90 loads, worst 465.0 ps against 256.0 ps, split in 4 groups
   [INFO FLW-0999] 2 nets split by load slew, 8 buffers added
   [INFO FLW-0985] 236 nets routed, 13243 kept their wires and 12 of those were changed by the router, 0 violations
   [INFO FLW-0981] ddbp func at slow: setup 54.7 ps, hold 13.4 ps, slew 1.6 ps and capacitance 7.96 fF from their limits
   [INFO FLW-0981] ddbp func at fast: setup 247.9 ps, hold 3.9 ps, slew 52.1 ps and capacitance 6.25 fF from their limits

``signoff run --only electrical,clocks,slack`` on that result
(``build/signoff/top-eco3``) passed every item except the two pending rows,
which it failed with ``nothing fails under the pending row``; the rows were
then removed. The slew check keeps only 1.6 ps at SS by the stage's own
extraction, so this is the first figure to watch on a later change.

Checks seen to fail
-------------------

* The check step stops on the first-pass top: ``[ERROR FLW-0987] ddbp
  misses timing in func at slow`` and ``... at fast`` (``make
  ddbp-eco-before``).
* The route step stopped on the tile when the router was held to its first
  pass (``ECO_ROUTE_END_ITERATION=0``): ``[ERROR FLW-0986] 31 routing
  violations left, or nets unrouted``.
* The route step stopped before routing on a copy of the tile's input in
  which net ``_00000_`` had lost its wires and its guides: ``[ERROR
  FLW-0984] 1 nets have neither wires nor guides``.

Open and unchecked
------------------

* Without the ``except`` list, sign-off's ``frozen`` check fails on
  placement, since the 21 resized cells that moved by a site or two count as
  moved start cells. Slack and electrical fail only on their pending rows
  (``nothing fails under the pending row``), which stay in signoff/pending
  while the sign-off configuration reads the first-pass database.
* LVS, antenna, power, IR, equivalence, structure, gate-level simulation
  and the record check were not run on the ECO results.
* The top was timed against the first-pass tile views, not views of the
  tile's ECO result, and flat timing was not run again.
* Shift and TT are judged only by sign-off.
* The build folder of this worktree is older than its checkout, so the
  top's ECO was run with ``make -o`` on the first-pass ``6_final.odb``;
  without it make would have rebuilt the tile views and the whole top.
* The first runs above predate their rows in runs/runs.csv (eco-tile-1 and
  eco-top-1, commit de0c249).

Kit-update ECO
==============

The customer's kit update bans the xp33, xp5 and xp67 drives of every SLVT
cell and the XOR2 and XNOR2 cells below x2 in every flavour, and raises the
wire capacitance of M2 to M5 by 10% (runs, Kit update trial). The block was
closed on the stock kit, so the update is made as an ECO on the closed
databases: the tile's ``base`` 6_final and the top's closing ECO (variant
``eco``). The RTL, constraints and the closed flow are unchanged. The ECO is
the flow variant ``kit`` of each level.

We ran the tile's kit ECO on the closed tile, wrote its views, and ran its
whole sign-off on the updated kit. The top's kit ECO was not run, because
the closed top was not in this build (see Top). Every figure
below is from run tile-kit-eco-1 in the runs table (``make kit-update``,
``make ddbp_tile-kit-eco-before``, ``make ddbp_tile-kit-eco``, ``make
ddbp_tile-kit-views``, ``make ddbp_tile-kit-banned`` and ``signoff run
signoff/ddbp_tile_kit.toml -j 4 --out build/signoff/ddbp_tile_kit``) unless a
paragraph names another source.

The stage
---------

Each level's kit ECO runs the closing ECO's sessions (flow/lib/eco.tcl),
one corner a session, with the updated Liberty, layer RC and extraction
rules of ``build/kit`` in place of the installed ones:

#. extraction of the start database with the updated rules;
#. at SS, the swap of every banned instance, then ``repair_design``;
#. extraction, then hold repair at FF;
#. detailed route of the nets on new, resized and swapped cells, with every
   other cell locked and every other wire kept, then fill;
#. the flow's final report (which extracts with the updated rules again)
   and GDS merge into ``results/asap7/LEVEL/kit``;
#. setup, hold, slew and capacitance in func at SS and FF, on parasitics
   extracted from the result.

A banned instance is one whose cell the loaded Liberty marks dont_use. The
slow session looks each one up in ``KIT_SWAPS`` and stops (FLW-0993) on a
banned cell that has no swap there. Since the flow's ``DONT_USE_CELLS`` has
kept every xp drive out since synthesis, the swaps only cover the x1 XOR2
and XNOR2 of each flavour.

The first runs of the slow session stopped in ``repair_design`` with
``EST-0104 inconsistent parasitics state``, both with ``replace_cell`` and
with OpenDB's ``swapMaster``, and also when ``estimate_parasitics
-global_routing`` was run again after the swaps. Once the session has
estimated parasitics, every edit outside a repair marks its nets stale, and
only a repair's own update clears the mark. The swaps are therefore made
right after ``global_route -start_incremental``, so that the router sees
their nets change, and before the first estimate. The swapped nets are
rerouted like those of a resized cell.

Choice of cell
--------------

Each banned cell takes the x2 of its own function and flavour. The x2 is
narrower than the x1, so it stays on the x1's site and legalisation moves
nothing, and the SLVT count stays the same. The x2 also loads its drivers
with about a third less capacitance. Alone it is slower than the x1 into a
light load, by 10.7 ps at 1 fF and 3.2 ps at 8 fF for the XNOR2. The LVT and RVT
x2 are a further 7 to 33 ps slower, so the SLVT x2 is the fastest legal
cell in that footprint. The figures below are from a scratch OpenSTA
session on the updated SS Liberty, with one cell between two ports and a
40 ps input transition, and give the worst arc.

.. list-table::
   :header-rows: 1

   * - cell
     - width (um)
     - input capacitance A, B (fF)
     - delay at 1, 4 and 8 fF (ps)
   * - XNOR2x1_ASAP7_75t_SL (banned)
     - 0.648
     - 1.47, 1.52
     - 24.5, 33.4, 46.8
   * - XNOR2x2_ASAP7_75t_SL
     - 0.594
     - 0.98, 0.93
     - 35.2, 42.2, 50.0
   * - XNOR2x2_ASAP7_75t_L
     - 0.594
     - 0.94, 0.91
     - 44.3, 52.8, 62.0
   * - XNOR2x2_ASAP7_75t_R
     - 0.594
     - 0.90, 0.86
     - 60.4, 71.2, 82.7
   * - XOR2x1_ASAP7_75t_SL (banned)
     - 0.648
     - 1.54, 1.53
     - 28.8, 35.6, 50.2
   * - XOR2x2_ASAP7_75t_SL
     - 0.594
     - 0.83, 0.98
     - 37.2, 44.8, 53.9
   * - XOR2x2_ASAP7_75t_L
     - 0.594
     - 0.80, 0.94
     - 44.6, 53.9, 64.8
   * - XOR2x2_ASAP7_75t_R
     - 0.594
     - 0.78, 0.90
     - 58.1, 69.9, 83.6

Tile
----

The slow session swapped the 54 banned instances, and design repair and
hold repair found nothing to do:

.. code-block:: text

   [INFO FLW-0995] 49 x XNOR2x1_ASAP7_75t_SL -> XNOR2x2_ASAP7_75t_SL
   [INFO FLW-0995] 5 x XOR2x1_ASAP7_75t_SL -> XOR2x2_ASAP7_75t_SL
   [INFO FLW-0982] 54 cells new or resized, 153 nets on them to route (0 wires removed here, the others by the repair)
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0985] 153 nets routed, 24560 kept their wires and 11 of those were changed by the router, 0 violations

.. list-table::
   :header-rows: 1

   * - tile cell
     - closed tile
     - kit ECO
   * - XNOR2x1_ASAP7_75t_SL (banned)
     - 49
     - 0
   * - XOR2x1_ASAP7_75t_SL (banned)
     - 5
     - 0
   * - XNOR2x2_ASAP7_75t_SL
     - 0
     - 49
   * - XOR2x2_ASAP7_75t_SL
     - 0
     - 5
   * - standard cells (fill, decap and taps aside)
     - 24,286
     - 24,286
   * - SLVT share
     - 14.05%
     - 14.05%

``make check-banned`` fails on the closed tile and passes on the kit
variant:

.. code-block:: text

   FAIL banned cells ddbp_tile (6_final.odb): 54 instances of 2 cell names among 24286 standard cells
   PASS banned cells ddbp_tile (6_final.odb): 0 instances of 0 cell names among 24286 standard cells

FILLERxp5_ASAP7_75t_SL rises from 1,162 to 1,166. It is fill without a
Liberty view and stays outside the ban (runs, Kit update trial).

The stage's check sessions timed func on the closed tile (before) and on
the kit variant (after), both extracted with the updated rules and timed
with the updated Liberty (``start_check_func_*.tsv`` and
``check_func_*.tsv`` in ``build/ddbp_tile/kit``). Slew and capacitance are
the worst slack to their limits:

.. list-table::
   :header-rows: 1

   * - corner
     - figure
     - closed tile
     - kit ECO
   * - SS
     - setup
     - +58.1 ps
     - +58.1 ps
   * - SS
     - hold
     - +28.0 ps
     - +28.3 ps
   * - SS
     - slew
     - +49.6 ps
     - +49.6 ps
   * - SS
     - capacitance
     - +14.14 fF
     - +14.14 fF
   * - FF
     - setup
     - +359.9 ps
     - +359.9 ps
   * - FF
     - hold
     - +6.4 ps
     - +6.3 ps

No swapped cell lies on the worst setup path, which is unchanged. Through
the swapped cells themselves, setup at SS lost 12.0 ps on average (from
-27.9 to +2.8 ps a cell), and the worst of them went from +106.1 to +93.1
ps (``_23254_``). Those figures are from a scratch OpenSTA session on the
same databases and parasitics, which read the slack at each swapped cell's
output.

The whole sign-off run on the updated kit passed every check but
``record`` on its first run, since runs/signoff.csv had no row for
``ddbp_tile_kit`` yet:

.. code-block:: text

   figures: bench_view_cycles=1042 synth_cells=20797 die_area_um2=8287.7 core_area_um2=8089 cell_area_um2=3319 wire_length_um=1.0288e+05 power_mw=74.072 period_ns=1.111 setup_slack_ns=0.058087 hold_slack_ns=0.006321 timed_endpoints=14806 exceptions=4 excepted_endpoints=0
   SIGNOFF FAIL ddbp_tile_kit (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

It was then run with ``--record``, which wrote the ``ddbp_tile_kit`` rows
of runs/signoff.csv, and again as above against them:

.. code-block:: text

   SIGNOFF PASS ddbp_tile_kit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddbp_tile_kit: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its corners check notes that SS, TT and FF take the 15 libraries each from
``build/kit/lib`` as given, and that one set of RC rules serves the slow
and the fast corner. ``frozen`` passes with logic, pins, pin order, outline
and placement kept (54 cells resized, none added, removed or moved, 166
nets rerouted). The static IR drop is 0.414% against the tile's 0.6%, and
the extracted wire capacitance is 18.114 pF at each corner.

Tile views
----------

``make ddbp_tile-kit-views`` wrote the ECO'd tile's views into
``build/views-kit`` from the kit variant's 6_final database and the SPEF
that its final report extracted with the updated rules, one corner a
session on the updated Liberty. The abstract LEF and the SRAM list are
byte for byte those of the closed tile's views, so the pins, pin order and
outline that the top was built on are unchanged. The Liberty views differ
from the closed tile's in their arc values, since the parasitics and the
swapped cells changed.

Top
---

The top's kit ECO (``make ddbp-kit-eco``) starts from the closing ECO's
``results/asap7/ddbp/eco/6_final.odb``, which was not in this build, so it
was not run, and neither was the top's sign-off on the updated kit. Its
scripts are those of the tile with the top's margins, and its sessions,
final report and GDS merge read the tile from ``build/views-kit``
(``VIEWS_DIR``). With the kit settings, the top's flow gives the updated
libraries and ``build/views-kit/ddbp_tile_slow.lib`` as its SS Liberty,
``build/views-kit/ddbp_tile.lef`` and ``.gds`` as the tile's abstract and
layout, the updated extraction rules, and the same L outline as before.
signoff/ddbp_kit.toml passes ``signoff validate``. It takes the tile's
views from ``build/views-kit`` and the tile's kit run as its levels report.
The first pass held 5 banned instances at the top, all
XNOR2x1_ASAP7_75t_SL, which ``KIT_SWAPS`` covers.

Where the closed top is copied in from another build, its files are older
than the repository's scripts, and make would write the stock tile views
and run the top's flow again before the kit ECO. ``make -o build/ddbp/results/asap7/ddbp/eco/6_final.odb
ddbp-kit-eco`` takes the copied database as it is and runs only the kit
sessions.

Not done or not checked
-----------------------

* The top's kit ECO, its check-banned and its sign-off were not run.
* ``make check-slvt`` needs both levels' databases, so the tile's SLVT share
  above was counted on the tile alone. The ECO changed only the 54 SLVT
  cells, to other SLVT cells.
* The stage checks func only, as the closing ECO does. Shift was timed at
  every corner by the sign-off run.
* The swapped nets are timed on their old wires in the slow session, until
  they are routed and extracted again. The after figures come from the
  routed result.
* FLW-0993 was seen to stop the slow session in a scratch run with an
  empty ``KIT_SWAPS``, on the first banned instance (``_20401_ is a dont_use
  XNOR2x1_ASAP7_75t_SL, and no swap is given for it``). FLW-0994 (a swap to
  a missing or banned cell) was not tried.

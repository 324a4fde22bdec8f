Release 1.0: one clean run with the release bars
=================================================

The closing run (runs/signoff-third-pass.rst) signed off every level, but it
was stopped and restarted in its build folder, and ``signoff run --release``
was made on the closed tile only. This run makes both good: one
uninterrupted ``make release`` on a clean checkout, which is ``make signoff``
with ``signoff run --release`` at every level, closed and after the kit ECO.
The release bars add two things to a whole run: nothing may be open
(signoff/pending is empty), and every figure must match the one recorded in
runs/signoff.csv by the closing run.

How the run was made
--------------------

* Commit 3240e16, cloned fresh into an empty folder, with ``build/`` a link
  to an empty folder.
* ``make release`` started at 20:35 and was not stopped, restarted or
  fast-forwarded. No other run wrote to its build folder. ``make handoff``
  and ``make handoff-kit`` ran in the same clone once the databases that
  they read were final (23:33 and 00:38). Neither rebuilds a database.
* The commit adds to the closing run's flow only the release mode of the
  sign-off steps (``SIGNOFF_MODE``) and the own checks of the kit levels
  (``check-kit-slvt``, ``check-kit-ir-sum``, ``check-kit-flat-timing``). The
  design, constraints and flow scripts are those of the closing run.

.. code-block:: text

   $ make release            (20:35:16 to 01:40:01)
   PASS signoff-ddbp_tile (1101 s)
   PASS ddbp_tile-kit-eco (2363 s)
   PASS ddbp_tile-kit-views (75 s)
   PASS ddbp_tile-kit-banned (2 s)
   PASS signoff-ddbp_tile-kit (1180 s)
   PASS ddbp-finish (4624 s)
   PASS ddbp-eco (3317 s)
   7 passed, 0 failed
   PASS signoff-ddbp (3802 s)
   PASS check-ir-sum (1 s)
   PASS check-flat-timing (268 s)
   PASS check-slvt (3 s)
   PASS check-floorplan-targets (1 s)
   PASS check-four-state (80 s)
   PASS check-four-state-broken (68 s)
   PASS ddbp_tile-scan-shift (57 s)
   PASS ddbp_tile-scan-shift-broken (54 s)
   PASS ddbp-scan-shift (768 s)
   PASS ddbp-scan-shift-broken (806 s)
   PASS ddbp-kit-eco (3822 s)
   PASS ddbp-kit-banned (4 s)
   PASS check-kit-slvt (2 s)
   PASS signoff-ddbp-kit (3818 s)
   PASS check-kit-ir-sum (1 s)
   PASS check-kit-flat-timing (244 s)
   17 passed, 0 failed
   exit 0 after 18285 s

The flow is deterministic. The final DEF and netlist of the closed tile, the
closed top, the kit tile and the kit top are byte for byte those of the
closing run (MD5 of ``6_final.def`` and ``6_final.v``; the ``.odb`` and the
SPEF header differ only in their dates), and every figure equals the one
recorded.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - tile, closed
     - ``SIGNOFF PASS ddbp_tile: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
     - 1,101 s
   * - tile, after the kit ECO
     - ``SIGNOFF PASS ddbp_tile_kit: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
     - 1,180 s
   * - top, closed
     - ``SIGNOFF PASS ddbp: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
     - 3,802 s
   * - top, after the kit ECO
     - ``SIGNOFF PASS ddbp_kit: 31 passed; not applicable: antenna,
       rebuilt, faults``
     - 3,818 s

The ``record`` check of each level passed: all 13 figures were measured and
each lies within the tolerance of the closing run's value.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Tile, kit
     - Top
     - Top, kit
   * - setup at SS, func
     - +72.8 ps
     - +58.1 ps
     - +54.7 ps
     - +39.6 ps
   * - hold, worst corner
     - +5.7 ps
     - +6.3 ps
     - +3.9 ps
     - +5.3 ps
   * - IR drop, VDD
     - 0.405%
     - 0.414%
     - 1.066%
     - 1.188%
   * - worst clock slew at TT
     - 28.5 ps
     - 29.9 ps
     - 41.3 ps
     - 43.8 ps
   * - placed cells
     - 24,286
     - 24,286
     - 12,884
     - 12,922
   * - power at TT
     - 74.0 mW
     - 74.1 mW
     - 597.5 mW
     - 598.0 mW

The top's worst slew at SS is 318.4 ps at ``place5496/Y`` against 320 ps,
closed, and 309.0 ps at ``place5125/Y`` after the kit ECO. DRC ran on 265 of the 1,325
windows of each top's deck run, as the command draws them.

Own checks
----------

.. code-block:: text

   flat func slow: setup 44.1 ps at u_drain.patch_tdata[46]$_DFFE_PP_/D, hold 13.4 ps at u_axil.s_axil_rdata[18]$_SDFFCE_PN0P_/SI, unannotated 0 top 0 tile: PASS
   flat func fast: setup 241.1 ps at g_tile[5].u_tile/gen_lane[0].u_lane.u_rmw.data_other[1]$_DFF_P_/SI, hold 3.9 ps at arm_geo_start[0][85]$_DFF_P_/SI, unannotated 0 top 0 tile: PASS
   PASS IR sum VDD: 2.84 + 7.46 = 10.30 mV, 1.472% of 0.700 V, limit 2%
   PASS IR sum VSS: 2.59 + 7.20 = 9.79 mV, 1.398% of 0.700 V, limit 2%

   kit levels
   flat func slow: setup 23.4 ps at u_drain.patch_tdata[46]$_DFFE_PP_/D, hold 16.5 ps at u_axil.s_axil_rdata[18]$_SDFFCE_PN0P_/SI, unannotated 0 top 0 tile: PASS
   flat func fast: setup 227.8 ps at g_tile[5].u_tile/gen_lane[0].u_lane.u_rmw.data_other[1]$_DFF_P_/SI, hold 5.3 ps at u_geometry.held_start[0][5]$_DFFE_PP_/SI, unannotated 0 top 0 tile: PASS
   PASS IR sum VDD: 2.90 + 8.31 = 11.21 mV, 1.602% of 0.700 V, limit 2%
   PASS IR sum VSS: 2.62 + 8.04 = 10.66 mV, 1.523% of 0.700 V, limit 2%
   PASS SLVT share all levels (8 x ddbp_tile + ddbp): 13.56% of 207210 cells (SLVT 28103, LVT 44555, RVT 134552), limit 28%

Flat timing of the closed levels: func setup +44.1 ps at SS and hold +3.9 ps
at FF. Of the kit levels: func setup +23.4 ps at SS and hold +5.3 ps at FF. The IR sums are 1.472% (VDD) and 1.398%
(VSS) closed, and 1.602% and 1.523% after the kit ECO, against 2%. SLVT share,
closed: tile 14.05%, top 6.26%, all levels 13.57%; after the kit ECO:
tile 14.05%, top 6.25%, all levels 13.56%.

The four-state check of this commit reads the top's database before its
closing ECO (``build/ddbp/results/asap7/ddbp/base``). The next commit points
it at the top after the ECO. That run, and the scan shift and four-state
runs of the kit netlists (``make check-kit-scan-shift``, ``make
check-kit-four-state``), were made on the closing run's databases, whose
DEF and netlist equal this run's:

.. code-block:: text

   closed top after its ECO    FOUR STATE PASS (12 control outputs known in all 200 cycles)
   kit tile                    chain lengths 826 825 825 825, 1027 bits checked, 0 wrong
   kit top                     32 chains of 883 to 885 flops, tile chains 826 825 825 825, 8240 bits checked, 0 wrong
   kit netlists                FOUR STATE PASS

Hand-off
--------

``make handoff`` (84 s) and ``make handoff-kit`` (93 s) wrote every view of
both levels into ``build/handoff`` and ``build/handoff/kit``. The fast views
hold the fast corner's clock-to-output (tile at most 319 ps, against 594 ps
in the slow view; top 643 ps against 1,096 ps), so each corner was written in
a session of its own. doc/pin_order.rst, generated again from the kit top's
hand-off LEF by ``make pin-order``, is unchanged.

Open and unchecked
------------------

* The top's worst slew margin at SS is 1.6 ps closed.
* DRC ran on 265 of each top's 1,325 windows.
* LVS traces metal only, since the kit has no LVS deck.
* The bench's mutant survivors are listed in runs/mutant-survivors.rst.

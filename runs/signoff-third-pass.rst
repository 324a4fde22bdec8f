Third full pass: the closing run with the ECO and the kit update
=================================================================

The second full pass (runs/signoff-second-pass.rst) signed off the tile and
left three items of the top open: slew at 51 scan-enable loads, one clock
pin's slew at TT, and hold on the lite paths, which the closing ECO already
repaired. This pass fixed the first two at their causes, put the closing ECO
and the kit-update ECO of both levels into ``make signoff``, and ran it.

Fixes
-----

* Clock tree: after the tree builder, ``clock.tcl`` moves any sink that lies
  over 60 um from its leaf buffer to the nearest leaf buffer. The builder's
  sink clustering had hung the four lockup latches of one tile and
  ``u_drain.buffer[7][7]``, 145 um away, on one BUFx24 placed between them,
  and that register's clock slew read 144 ps at TT. Of the other 1,910 sinks
  none lies over 45 um from its leaf, and half lie within 3.4 um.

  .. code-block:: text

     [INFO FLW-0972] u_drain.buffer\[7\]\[7\]$_DFFE_PP_ moved from clkbuf_leaf_24_clk (145.1 um) to clkbuf_leaf_56_clk (5.2 um)
     [INFO FLW-0973] 1 clock sinks moved to a nearer leaf buffer

* Scan-enable slew: the closing ECO splits a net with more than 24 loads
  and a load over its slew margin into groups of at most 24, each behind a
  BUFx4f (runs/eco-stage.rst, Load slew). Design repair judges only the
  driver, which read 252 ps on a net whose farthest SE load read 395 ps.
* ``make signoff`` runs the closing ECO of the top, signs off its result as
  the closed top, and then runs the kit-update ECO of each level with its
  banned-cell check and sign-off on the updated kit.

How the run was made
--------------------

``make signoff`` started at 13:34 on a clean clone of commit 1f2bf95 with
``build/`` empty, in the background beside other work. It built both levels,
signed off the tile, ran the tile's kit ECO and its sign-off, and finished
the top's route and closing ECO. Three changes were then made on main, and
the clone was fast-forwarded to each before the step that reads it:

* d6f1a35 and 7c3e58a, at 15:50 and 15:53, while the top's ECO ran: the two
  pending rows removed, since a sign-off of the ECO's result on the working
  tree failed only on them (``nothing fails under the pending row: remove
  the row``), and the 23 buffers that the top's kit ECO moves listed under
  the kit configuration's frozen ``except``. The bench's new window check
  (runs/mutant-survivors.rst) came with them.
* a222ca0 at 16:34: the load-slew split had named each new net like its
  buffer, and the top's scan-shift run stopped on it (iverilog:
  ``'eco_split7716' has already been declared in this scope``). That run of
  ``make signoff`` was stopped in its second phase and started again.
* e48a6e2 at 16:43: the tile's kit lane runs beside the tile's sign-off, to
  save about 40 minutes. ``make signoff`` was started again.

In the last start, the tile's sign-off step failed at once with
``SIGNOFF ERROR: another run is using /var/cache/ddbp-release/signoff/ddbp_tile``,
since a process of the stopped run still wrote there. That step was run
alone at e48a6e2 (``make signoff-ddbp_tile``, 17:17 to 17:32) before the
top's sign-off began, and passed. ``make signoff`` itself therefore ends
with one failed step.

Each restart kept the build folder. make redid what changed: the GDS merges
of both levels, the ECO stages (whose script had changed) and every
sign-off run; synthesis, placement, the tree and routing of both levels were
not run again. The flow is deterministic: the top's routed database and the
first ECO step's database of the clean run and of the working tree have the
same MD5.

Tile
----

``SIGNOFF PASS ddbp_tile: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, in the first start (1,085 s) and again in
the run alone at e48a6e2 (the figures below). The tile's flow did not change
since the second pass, and its figures are the same.

Top
---

``SIGNOFF PASS ddbp: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record`` (3,693 s, most of it DRC).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 126 s
   PASS  slack        30 of 30 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 344 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  drc          3 of 3 items passed, 3669 s
           note: the deck ran on 265 of the die's 1325 windows; --seed draws others
   figures: ... setup_slack_ns=0.05469 hold_slack_ns=0.003877 timed_endpoints=10898 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - This run
   * - setup at SS, func
     - +49.8 ps
     - +54.7 ps
   * - hold, worst corner
     - -56.5 ps at SS (lite paths)
     - +3.9 ps at FF
   * - pins over the slew limit at SS
     - 51, worst 394.3 ps
     - 0, worst 318.4 ps (``place5496/Y``)
   * - clock slew at TT, worst pin
     - 144.1 ps (``u_drain.buffer[7][7]``)
     - 41.3 ps (``scan_lockup_20``)
   * - IR drop, VDD and VSS
     - 1.08%, 1.04%
     - 1.07%, 1.03%
   * - IR sum of both levels
     - 1.49%, 1.41%
     - 1.47%, 1.40%
   * - flat timing, func
     - hold -59.4 ps
     - setup +44.1 ps at SS, hold +3.9 ps at FF
   * - placed cells, tiles aside
     - 12,858
     - 12,884
   * - power at TT
     - 597.5 mW
     - 597.5 mW

Every own check passed in the run: SLVT share (tile 14.05%, top 6.26%, all
13.57%), floorplan targets, four-state simulation, scan shift of both levels
and their ``-broken`` runs, the IR sum and flat timing in both modes.

Kit-update ECO
--------------

The tile's kit ECO swapped its 54 banned cells and passed its sign-off on
the updated kit: ``SIGNOFF PASS ddbp_tile_kit: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``, with setup +58.1 ps at SS, hold
+6.3 ps at FF and IR 0.414% (runs/kit-eco.rst has the ECO itself).

The top's kit ECO started from the closed top above:

.. code-block:: text

   [INFO FLW-0995] 5 x XNOR2x1_ASAP7_75t_SL -> XNOR2x2_ASAP7_75t_SL
   [INFO FLW-0981] ddbp before design repair, 5 cells swapped at slow: setup 39.5 ps, hold 14.3 ps, slew -21.3 ps and capacitance 7.16 fF from their limits
   [INFO FLW-0985] 288 nets routed, 13229 kept their wires and 14 of those were changed by the router, 0 violations
   [INFO FLW-0981] ddbp func at slow: setup 39.6 ps, hold 16.5 ps, slew 11.0 ps and capacitance 7.16 fF from their limits
   [INFO FLW-0981] ddbp func at fast: setup 234.6 ps, hold 5.3 ps, slew 26.2 ps and capacitance 5.45 fF from their limits
   PASS banned cells ddbp (6_final.odb): 0 instances of 0 cell names among 12922 standard cells

The 10% more wire capacitance on M2 to M5 costs the top 15 ps of setup and
puts its worst slew 21 ps over the limit before repair. The ECO resized 104
cells, the 5 swaps among them, and 23 of the resized buffers moved by a site
or a row; the kit configuration lists those under frozen ``except``.

The top's kit sign-off passed: ``SIGNOFF PASS ddbp_kit: 30 passed; not
applicable: antenna, rebuilt, faults, record`` (3,828 s). ``frozen`` passed
on logic, pins, pin order, outline and placement with the 23 buffers
excepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed top
     - After the kit ECO
   * - setup at SS, func
     - +54.7 ps
     - +39.6 ps
   * - hold at FF
     - +3.9 ps
     - +5.3 ps
   * - worst slew at SS
     - 318.4 ps
     - 309.0 ps
   * - worst clock slew at TT
     - 41.3 ps
     - 43.8 ps
   * - IR drop, VDD and VSS
     - 1.07%, 1.03%
     - 1.19%, 1.15%
   * - placed cells
     - 12,884
     - 12,922
   * - banned instances
     - 5
     - 0
   * - power at TT
     - 597.5 mW
     - 598.0 mW

Open and unchecked
------------------

* ``make signoff`` was not one uninterrupted command (see above), and it
  exits with the tile's failed sign-off step of the last start.
* The own checks (flat timing, IR sum, SLVT share, scan shift, four-state)
  were run on the closed levels only, not on the kit variants. The two
  kit sign-off IR drops add to 1.60% (VDD) and 1.52% (VSS) by hand.
* The top's worst slew at SS is 318.4 ps against 320 ps.
* DRC ran on 265 of the 1,325 windows of each level's deck run.
* ``signoff run --release`` was made on the closed tile only (below); the
  top's and the kit levels' release runs were not made.

Release run of the tile
-----------------------

``signoff run signoff/ddbp_tile.toml --release`` on the closing run's tile
databases, in the same checkout at e48a6e2 (``--out``
``build/signoff/release-ddbp_tile``, 19:42 to 20:01): ``SIGNOFF PASS
ddbp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``.

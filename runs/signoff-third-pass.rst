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

Each restart kept the build folder. make redid what changed: the GDS merges
of both levels, the ECO stages (whose script had changed) and every
sign-off run; synthesis, placement, the tree and routing of both levels were
not run again. The flow is deterministic: the top's routed database and the
first ECO step's database of the clean run and of the working tree have the
same MD5.

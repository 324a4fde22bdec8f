Release 1.2: first build with the spare pool and the revision field
===================================================================

Release 1.2 adds a pool of spare cells at both levels and drives the low
byte of ``ID`` from tie cells that a metal change can swap. This record
covers the first build of both levels from the 1.2 commits in a new build
folder, on the updated kit from synthesis, with the sign-off runs and the
project's own checks. The release run (one ``make release`` from a clean
checkout) is not part of it.

Function before layout
----------------------

* The sign-off bench passed on the changed RTL, 15 of 15 runs at 1,042
  cycles a view, and so did coverage and mutants at the top (28 of 30 and
  20 of 20 caught). The survivors are those of 1.1, top 2 and 28 and tile 6,
  8 and 29 (runs/mutant-survivors.rst). The testbench and the model are
  unchanged.
* Synthesis kept both tie cells of every revision bit, each bit's net
  running into the read multiplexer. The new wrapper changed the top's
  mapping throughout: 10,318 cells against 10,557 in 1.1, with the same
  registers.

The tile
--------

The tile's RTL is that of 1.1, and synthesis gave the same 20,756 cells. The
pool went in after global placement and the spare flops joined the chains:

.. code-block:: text

   [INFO FLW-0976] spare pool of 260 cells in 10 clusters
   [INFO FLW-0940] chain 0: 833 flops from gen_lane\[0\].u_lane.u_rmw.read_forward\[0\]$_DFF_P_ to ...
   [INFO FLW-0940] chain 3: 832 flops from drn_data\[43\]$_DFF_P_ to gen_lane\[1\].u_lane.u_rmw.sum_other\[0\]$_DFF_P_
   [INFO FLW-0975] 260 spare cells fixed in place

A trial of the pool script on the placed tile of 1.1 left every spare
without supplies, because ``global_connect`` skips a dont_touch instance
(ODB-0383). The pool is now marked only after its supplies are connected,
and the marking step stops on a spare without them (FLW-0980). The tile then went to GDS in 44 min and
passed its whole sign-off run:

.. code-block:: text

   SIGNOFF PASS ddbp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: ... cell_area_um2=3390.9 wire_length_um=1.061e+05 power_mw=48.538 ...
            setup_slack_ns=0.037548 hold_slack_ns=0.00611 timed_endpoints=14154

.. list-table::
   :header-rows: 1

   * - tile
     - 1.1 release
     - 1.2 first build
   * - placed cells (without the pool)
     - 24,645
     - 25,028 (24,768)
   * - cell area
     - 3,348.7 um2
     - 3,390.9 um2 (pool 33.5 um2)
   * - setup at SS
     - +42.0 ps
     - +37.5 ps
   * - hold at FF
     - +1.2 ps
     - +6.1 ps
   * - power on the workload at TT
     - 48.42 mW
     - 48.54 mW
   * - scan chains
     - 825 or 826 flops
     - 832 or 833 flops

The tile's own checks passed on its final database: the scan shift through
all four chains (``SCAN SHIFT PASS``, and ``FAIL`` with one scan input tied
low), ``check-macro-power`` and its broken copy, ``sram-skew``, and
``check-spares`` (``SPARES PASS ddbp_tile: 10 clusters, 260 cells``).

The top
-------

The top was placed against the views of this tile. Global placement failed
on the new netlist: the placer's routability rounds inflated cells for
twelve rounds, against 30% of bins that its estimate read as overflowed, and
diverged (GPL-0305). In 1.1 the same rounds had ended after seven and gone
back to their first snapshot, and global routing found no overflow. The top
now places without that mode, and global placement converged in 1.5 min.

The pool's first try found only one set of broadcast copy registers for the
three arms: synthesis merges the copies, and has done so since 1.0 (review
row W3). The arm clusters now sit in each arm's channel below its middle
tile. The revision cells had no supplies either, since they are dont_touch
from the floorplan on. The pool step now releases them for
``global_connect`` and marks them again, and the inventory check found each
of the 16 on VDD and VSS:

.. code-block:: text

   [INFO FLW-0977] unit geometry: 3551 cells, 467 registers, 5 clusters
   [INFO FLW-0976] spare pool of 494 cells in 19 clusters
   [INFO FLW-0964] 32 chains closed through 1921 flops and 32 lockup latches

The clock stage balanced the tiles in three rounds (F2 below), the top went
to GDS in 64 min, and the closing ECO took 56 min: design repair at SS split
one 67-load net and buffered 56, hold repair at FF changed 156 cells, and
its first detailed route ended with no violation. Before the ECO the top
stood at hold -19.2 ps and slew 20.4 ps over its limit at SS, against
-41.1 ps and 97.1 ps in 1.1. The ECO's own check on the result read:

.. code-block:: text

   [INFO FLW-0981] ddbp func at slow: setup 0.0 ps, hold 28.8 ps, slew 41.8 ps and capacitance 11.92 fF from their limits
   [INFO FLW-0981] ddbp func at fast: setup 121.0 ps, hold 12.0 ps, slew 40.0 ps and capacitance 10.58 fF from their limits

The sign-off run found the tile's run of the same GDS and passed:

.. code-block:: text

   SIGNOFF PASS ddbp: 30 passed; not applicable: frozen, antenna, rebuilt, record
   figures: bench_view_cycles=1042 synth_cells=10318 ... cell_area_um2=1989.8 wire_length_um=3.3658e+05
            power_mw=394.09 period_ns=1.111 setup_slack_ns=0 hold_slack_ns=0.012016 timed_endpoints=11012

.. list-table::
   :header-rows: 1

   * - top
     - 1.1 release
     - 1.2 first build
   * - setup at SS, func (latches borrow)
     - 0.0 ps
     - 0.0 ps
   * - setup margin on registers at SS (F1)
     - +67.6 ps
     - +40.8 ps
   * - hold at SS and FF
     - +20.8 and +9.2 ps
     - +28.8 and +12.0 ps
   * - worst slew at SS
     - 261.0 ps of 304
     - 262.2 ps of 304 (place7961/A)
   * - clock slew at TT
     - 24.2 ps
     - 27.9 ps
   * - port skew at SS
     - 27.7 ps of 55.6
     - 26.2 ps of 55.6
   * - placed cells (without the pool)
     - 14,817
     - 14,272 (13,762)
   * - cell area
     - 2,084.6 um2
     - 1,989.8 um2 (pool 64.4 um2)
   * - power of the block at TT
     - 393.05 mW
     - 394.09 mW
   * - IR drop, VDD and VSS
     - 0.692% and 0.973%
     - 0.748% and 0.788%
   * - scan chains, top segment and tile chain
     - 883 to 885
     - 892 to 894

The top's smaller count comes from the synthesised netlist (10,318 cells
against 10,557) and from an ECO that changed 217 cells against 270. The
register margin fell from +67.6 to +40.8 ps. Both are input paths from
``patch_tready`` into the drain's output registers, which take the
``patch_`` port budget of 500 ps, and 1.2 reaches ``patch_tdata[26]`` where
1.1 reached ``patch_tdata[18]``.

Findings from reading 1.1
-------------------------

**F1, top setup margin.** The top's sign-off reads 0.0 ps of setup at SS,
because the lockup latches borrow into the next phase and their D pins then
have no slack left by definition. ``make report-setup-margin`` times the top
at SS in func on its sign-off netlist and parasitics and leaves those D pins
out. On the release databases of 1.1, which are still at hand in the
release run's build folder:

.. code-block:: text

   setup margin: registers 67.6 ps at u_drain.patch_tdata[18]$_DFFE_PP_/D from patch_tready
   setup margin: latches into tiles 413.0 ps at g_tile[7].u_tile/scan_in[1] from scan_lockup_29/Q

On 1.2's first build, after the top's sign-off run:

.. code-block:: text

   setup margin: registers 40.8 ps at u_drain.patch_tdata[26]$_DFFE_PP_/D from patch_tready
   setup margin: latches into tiles 439.4 ps at g_tile[7].u_tile/scan_in[0] from scan_lockup_28/Q

**F2, top clock balance.** The tree report of 1.1 shows the cause. Each
round gave every tile more than 15 ps short of the latest pin at least one
delay buffer of about 25 ps, so a tile short by 16 ps came out 9 ps late and
became the new latest pin, and the others followed it:

.. code-block:: text

   balance round 1: tile pins 187.1 to 261.5 ps, registers 333.2 ps, 216.7 ps short, step 30.0 ps
   balance round 4: tile pins 254.2 to 274.5 ps, registers 560.4 ps, 2.4 ps short, step 25.2 ps
   balance round 6: tile pins 270.1 to 292.1 ps, registers 559.6 ps, 20.9 ps short, step 25.2 ps
   [WARNING FLW-0967] clock not balanced within 15.0 ps after six rounds

The step is coarser than the tolerance, so the loop could not settle. The
tiles are now balanced against the latest pin of the first round, which
stays fixed, and a tile's count is rounded to the nearest buffer. In 1.2 the
loop ends in its third round with no warning:

.. code-block:: text

   balance round 1: tile pins 187.1 to 261.4 ps (target 261.4 ps), registers 333.8 ps, 196.4 ps short, step 30.0 ps
   balance round 2: tile pins 237.5 to 266.0 ps (target 261.4 ps), registers 483.9 ps, 50.8 ps short, step 25.0 ps
   balance round 3: tile pins 248.9 to 270.5 ps (target 261.4 ps), registers 534.8 ps, 4.4 ps short, step 25.5 ps

In 1.1 the 20.9 ps left the top's registers clocked early against the
tiles' registers at SS. That moves setup margin from the tile-to-top paths
to the top-to-tile paths and takes the same amount from hold on the
top-to-tile paths, which is where the flat timing of 1.1 read its worst
hold, +4.8 ps at FF at a tile register. With the loop settled, the registers end 4.4 ps
short instead of 20.9 ps. The top's hold at FF reads +12.0 ps against
+9.2 ps, and flat hold at FF +6.7 ps against +4.8 ps, now at a tile
register's scan input inside the tile.

**F3, tile hold at FF.** Sign-off counts a port's budget from a register at
the mean clock arrival, and the margin is set by how late the port register
is clocked against it:

.. list-table::
   :header-rows: 1

   * - path at FF
     - reference register clock
     - port register clock
     - input path
     - uncertainty and hold time
     - slack
   * - 1.1, ``bc_data[50]`` to ``bc_data_q[50]``
     - 155.0 ps
     - 191.1 ps
     - 48.5 ps
     - 8.0 + 3.2 ps
     - +1.2 ps
   * - 1.2, ``bc_data[63]`` to ``bc_data_q[63]``
     - 151.9 ps
     - 185.9 ps
     - 51.6 ps
     - 8.0 + 3.5 ps
     - +6.1 ps

The port registers of the broadcast bus hang on a late leaf of the register
tree (``clkbuf_leaf_11_clk_regs`` below ``clkbuf_2_2__f_clk_regs``, which
drives 81.5 fF), 34 to 36 ps after the reference register. The input path
is the port, one BUFx2 hold buffer and the port's input buffer, and the
flow repairs hold to a 10 ps margin on its own parasitics. In 1.2 that leaf
arrives 2 ps earlier and the path is 3 ps longer, which gives +6.1 ps.

**F4, review row P7.** The row now gives what the first build of 1.1
measured: the gated SRAM clock pins arrive 22 to 39 ps later at FF than
1.0's buffered ones (early latency 169 to 197 ps against 147 to 158 ps),
and hold repair covers it (doc/design_review.rst, P7).

Own checks
----------

All ran on the final databases, the top after its ECO, and all passed:

.. code-block:: text

   PASS check-slvt, check-floorplan-targets, check-banned
   PASS check-spares, check-spares-broken, check-spare-reach, check-spare-reach-broken
   PASS check-four-state, check-four-state-broken
   PASS ddbp_tile-scan-shift, ddbp_tile-scan-shift-broken, ddbp-scan-shift, ddbp-scan-shift-broken
   PASS check-ir-sum, check-flat-timing, report-setup-margin
   PASS check-macro-power, check-macro-power-broken, sram-skew

* ``check-spares``: ``SPARES PASS ddbp_tile: 10 clusters, 260 cells`` and
  ``SPARES PASS ddbp: 19 clusters, 510 cells, 8 revision bits``, with the
  revision reading 0x01 on the synthesised, placed and final top. Its
  broken copies were caught on the changed cell each: a spare moved
  (``spare_arm0_0_05``), a spare used (``spare_arm0_0_00``, its output on a
  live net), ``spare_revision_3_high`` removed, and in the tile a spare moved
  and a spare input moved onto a live net.
* ``check-spare-reach``: from the worst corner of each top unit, 10 to 15
  clusters lie within 100 um, 240 to 360 spare cells and 30 to 45 flops,
  against a fix of 150 cells and 20 flops. Within 20 um the check fails.
* Scan shift: 4 tile chains of 832 or 833 flops, 32 chains of 892 to 894
  through both levels, 8,231 bits checked with none wrong, and the broken
  copies fail.
* ``check-slvt``: tile 7.29%, top 5.75%, all levels 7.19% of 214,496 cells.
  ``check-banned``: none at either level. ``check-floorplan-targets``: tile
  starting utilization 54.50%, channels 11.826 and 11.880 um.
* ``check-ir-sum``: VDD 3.25 + 5.24 mV (1.213%), VSS 2.60 + 5.52 mV
  (1.160%), against 2%.
* ``check-flat-timing``: func setup 0.0 ps at SS (latch) and hold +6.7 ps
  at FF; shift the same hold. ``check-four-state``: every control output
  known after reset.
* ``check-macro-power``: all 12 SRAMs within 0.004 mW of their share's
  power. ``sram-skew`` at FF: lane registers into the SRAMs +25.6 to
  +65.5 ps, SRAM outputs into the lane registers -13.8 to +26.0 ps, worst
  hold into an SRAM +8.5 ps.
* ``make pin-order`` on the hand-off LEF: ``PASS 310 pins on their planned
  edges``, and doc/pin_order.rst came out unchanged. ``make handoff`` wrote
  both levels' views.

Cell counts with and without the pool, from the final databases:

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - pool
     - without the pool
     - plan
   * - tile
     - 25,028
     - 260
     - 24,768
     - 26,000
   * - top, tiles aside
     - 14,272
     - 510
     - 13,762
     - 15,000
   * - all levels
     - 214,496
     - 2,590
     - 211,906
     - about 223,000

Not run or not done
-------------------

* The release run of 1.2, one ``make release`` from a clean checkout with
  ``build/`` linked to an empty folder, was not part of this build; it came
  later (runs/release-1.2.rst) and matched every figure that the sign-off
  runs above wrote into runs/signoff.csv with ``--record``.
* This build folder began with a copy of the updated kit from 1.1's build
  folder. The kit is written by the same script from the same installed
  files, and ``make ci`` wrote it afresh in the CI rehearsal.
* The top's synthesis ran while the folder held 1.1's tile views, and the
  top was then built from its floorplan on against the views of this tile.
  Synthesis reads the tile as a black box from its Liberty pins, which the
  spare pool does not change.
* The first metal change, which would show the slew on a spare's long hop
  (review row S4), is a later release.
* Synthesis still merges the three arm copies of the broadcast registers
  (review row W3). Not changed in 1.2.

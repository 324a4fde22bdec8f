Release 1.1: first build and sign-off with gated SRAM ports
===========================================================

Release 1.1 gives every SRAM port a clock gate of its own, enabled by the
port's enable net, and builds both levels on the updated kit from synthesis.
This record covers the first build of both levels from the 1.1 commits in
the working build folder, the sign-off runs, and the one fix that the top
needed. The release run (one ``make release`` from a clean checkout) is not
part of it.

Function before layout
----------------------

* The sign-off bench passed on the changed RTL, 15 of 15 runs, 1,042 cycles
  a view. The same bench with the planted fault of a read gate held open
  (tests/faults/port_gate_open.patch) failed all twelve runs on the
  wrapper's assertion, which the ``faults`` check of the tile's sign-off
  then repeated.
* The mutants check passed at both levels on the changed RTL, during the
  tile's first placement and before any routing (runs/mutant-survivors.rst,
  Release 1.1). The only new survivor, ``ddbp_tile`` 8, holds a gate open;
  written by hand into the RTL it fails every bench run on the same
  assertion.
* ``make port-share`` counted the enabled cycles of every SRAM port on the
  workload run, 15,069 cycles after reset: window read 2,560, window write
  640, bank read 1,280 and bank write 2,560 in every lane of every tile. Its
  expectation was 48.45 mW a tile and 393.0 mW for the block.

The tile
--------

The tile was built from synthesis on the updated kit (flow log
``build/tile11-finish.log``). The clock script held the twelve port gates
back from the tree builder and hung each beside its SRAM pin, sized to
ICGx3, on the input net of the nearest ungated leaf buffer:

.. code-block:: text

   [INFO FLW-0951] 12 SRAM port gates held back, 877 flops on the ungated tree
   [INFO FLW-0952] gen_lane\[0\].u_lane.u_bank0.u_macro/rclk gated by gen_lane\[0\].u_lane.u_bank0.u_read_gate.u_cell beside the input of clkbuf_leaf_1_clk_regs, 18.5 um away
   [INFO FLW-0952] gen_lane\[1\].u_lane.u_window.u_macro/wclk gated by gen_lane\[1\].u_lane.u_window.u_write_gate.u_cell beside the input of clkbuf_leaf_9_clk_regs, 60.6 um away

Global routing ended with no overflow and detailed routing with no
violation. ``signoff run signoff/ddbp_tile.toml --record`` gave
``SIGNOFF PASS ddbp_tile: 29 passed``, with both power goals' checks and
the planted fault among them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - 1.1 build
   * - setup at SS (func)
     - +72.8 ps
     - +42.0 ps (``u_overlap.length[3]`` to ``u_weight.product_low[27]``)
   * - hold at FF
     - +5.7 ps
     - +1.2 ps (port ``bc_data[50]`` to its register)
   * - power on the workload at TT
     - 74.0 mW
     - 48.4 mW (goal 52)
   * - worst slew at SS
     - 268 ps
     - 296.7 ps
   * - static IR drop, VDD and VSS
     - 0.405%, 0.37%
     - 0.319%, 0.329%
   * - cell area
     - 3,319.8 um2
     - 3,348.7 um2
   * - wire length
     - 102,879 um
     - 105,290 um

The setup margin fell by 31 ps on a path that 1.1 does not touch, from the
raised wire capacitance and the banned XOR2 drives. Every SRAM is within
4 uW of its expected internal power (``make check-macro-power``), and the
planted faults of ``make check-macro-power-broken`` failed exactly where
they were planted:

.. code-block:: text

   PASS gen_lane[0].u_lane.u_window.u_macro internal 0.518 mW, expected 0.514 mW (read 0.1699, write 0.0425), off by +0.004 mW
   PASS gen_lane[0].u_lane.u_bank0.u_macro internal 0.620 mW, expected 0.617 mW (read 0.0849, write 0.1699), off by +0.003 mW
   ...
   broken:
   FAIL gen_lane[0].u_lane.u_bank0.u_macro internal 2.836 mW, expected 0.617 mW (read 0.0849, write 0.1699), off by +2.219 mW
   FAIL gen_lane[1].u_lane.u_window.u_macro internal 2.836 mW, expected 0.514 mW (read 0.1699, write 0.0425), off by +2.322 mW

With both faults the tile drew 52.97 mW. One of them alone would have kept
the tile under its 52 mW goal, which is why the per-SRAM check exists.

The sign-off timed the port gates' enables as clock-gating checks: the worst
setup slack at SS is +328.6 ps, on the bank 1 read gate of lane 1, and the
worst hold slack at FF +70.4 ps.

SRAM clock skew
---------------

``make sram-skew`` times every path between a lane register and an SRAM pin
on the signed-off netlist and parasitics, one corner a session. The skew is
the capture clock's latency less the launch clock's (positive when the SRAM
clock is the later one on paths into it). Ranges over the twelve SRAM clock
pins, hold side:

.. list-table::
   :header-rows: 1

   * - paths
     - SS, 1.1
     - FF, 1.1
     - FF, release 1.0
   * - lane registers into bank SRAMs
     - +67 to +103 ps
     - +28 to +61 ps
     - +22 to +43 ps
   * - lane registers into window SRAMs
     - +97 to +120 ps
     - +58 to +78 ps
     - +33 to +46 ps
   * - SRAM read data into lane registers
     - -23 to +24 ps
     - -21 to +24 ps
     - +2 to +29 ps
   * - worst hold slack into an SRAM
     - +81.6 ps
     - +10.3 ps
     - +9.4 ps

The gated SRAM clock pins are reached 22 to 39 ps later at FF than 1.0's
buffered ones (early latency 169 to 197 ps against 147 to 158 ps), since an
ICGx3 is slower than the leaf buffer that it stands in for. Hold repair
covered it: the worst hold into an SRAM at FF is 10.3 ps against 9.4 ps in
1.0. The
tables are in ``build/sram_skew`` (SS.tsv, FF.tsv).

The top, first pass
-------------------

The first top build of 1.1 (commit d0ebc00) routed with no violation, but
the closing ECO's timing on its extraction read a setup miss at SS in func
that no repair of the ECO addresses:

.. code-block:: text

   [INFO FLW-0981] ddbp before design repair, 0 cells swapped at slow: setup -37.4 ps, hold -23.3 ps, slew -114.7 ps and capacitance 13.55 fF from their limits

   Startpoint: scan_lockup_20 (negative level-sensitive latch clocked by clk)
   Endpoint: g_tile[5].u_tile (rising edge-triggered flip-flop clocked by clk)
   ...
    69.8 1374.7 v clkbuf_leaf_74_clk/Y (BUFx24_ASAP7_75t_L)
    22.7 1397.4 v scan_lockup_20/CLK (DLLx1_ASAP7_75t_L)
    69.1 1466.5 v scan_lockup_20/Q (DLLx1_ASAP7_75t_L)
        1466.7   data arrival time
        1429.3   data required time
   -37.4   slack (VIOLATED)

The lockup latch opens at the falling edge and the tile's chain head
captures at the next rising edge, so the path has half a period less the
latch's lateness against the tile's pin. On the register tree a latch is a
tile insertion delay behind its tile's pin by design, which left the other
four latches of chains 28 to 31 only 6 to 17 ps. This latch's leaf hung
behind three long-wire buffers that the tree's clock-net repair had put on
one branch (108.7 ps in one of them), against two in 1.0, and so it missed.

The fix (commit ad70728) clocks every lockup latch from the end of its
tile's spine, the net on the tile's clock pin. The latch then opens with the
tile's pin, and data from the segment's last register, which is still on
the register tree, arrives while the latch is transparent and borrows part
of the half cycle. OpenSTA reports such a path with a slack of 0.0 ps at the
latch and the margin on the path from the latch into the tile. At the
global route of the rebuilt top the latch paths into the tiles had 344 to
352 ps, and the hold into the latches 342 ps. The top was rebuilt from its
clock tree stage.

The top, second pass
--------------------

Rebuilt from its clock tree stage with the latches on the spines (commit
ad70728), the top routed with no violation and went through its closing
ECO, which timed the result at both corners on its own extraction:

.. code-block:: text

   [INFO FLW-0981] ddbp before design repair, 0 cells swapped at slow: setup 0.0 ps, hold -24.6 ps, slew -142.2 ps and capacitance 13.55 fF from their limits
   [INFO FLW-0985] 205 nets routed, 15001 kept their wires and 26 of those were changed by the router, 0 violations
   [INFO FLW-0981] ddbp func at fast: setup 98.4 ps, hold 4.3 ps, slew 49.7 ps and capacitance 12.71 fF from their limits
   [INFO FLW-0981] ddbp func at slow: setup 0.0 ps, hold 11.2 ps, slew 39.1 ps and capacitance 13.55 fF from their limits

``signoff run signoff/ddbp.toml --record`` on the ECO's result then gave
``SIGNOFF FAIL ddbp (not signed off): 29 passed; failed: clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 210 s
           fail slew/func/TT: 78.875 ps (at most 60), scan_lockup_29/CLK; 10 of 1896 pins over
           fail slew/shift/TT: 78.875 ps (at most 60), scan_lockup_29/CLK; 10 of 1896 pins over

Hung on the net of its tile's clock pin, each latch shares that net's slew,
which the tile pin's load sets. The flow now gives the four latches of each
tile a clock buffer of their own beside them, driven by the input net of the
spine's last buffer, so that the latches still open with the tile's pin
(flow/ddbp/clock.tcl, LOCKUP LATCHES). The top was rebuilt with it from its
clock tree stage in a separate build folder. At its global route, on
placement parasitics at TT, every latch clock pin reads 15.9 ps of slew, and
the latch paths into the tiles keep 516 ps. Its detailed route was still
running when this record was written, and it has not been through the
closing ECO and sign-off, so the row stands in signoff/pending.

Every other figure of the top met its limit or goal:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, closed
     - 1.1 build
   * - setup at SS, func
     - +54.7 ps
     - 0.0 ps at ``scan_lockup_16/D``, where the latch borrows; +98.4 ps at FF
   * - hold at SS and FF
     - +13.4 and +3.9 ps
     - +11.2 and +4.3 ps
   * - worst slew at SS (limit 304 ps in 1.1, 320 ps in 1.0)
     - 318.4 ps
     - 264.9 ps (``place6168/A``)
   * - power on the workload at TT
     - 597.5 mW
     - 393.0 mW (goal 425)
   * - static IR drop, VDD and VSS
     - 1.07%, 1.03%
     - 0.716%, 0.978%
   * - cells, tiles aside
     - 12,884
     - 14,615
   * - SLVT share, all levels
     - 13.57%
     - 7.27%

The top has 1,731 more cells than in 1.0, most of them buffers that design
repair added for the 304 ps slew limit and the raised wire capacitance.

The top, third pass
-------------------

The top with the latches' own clock buffers (commit 13bcff8), rebuilt from
its clock tree stage in a separate build folder on the first build's tile
views and placement, routed with no violation. On that flow result, before
the closing ECO, ``signoff run signoff/ddbp.toml -D variant=base --only
clocks,slack,electrical`` passed ``clocks`` on all 16 items:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 254 s
   slew/func/TT: 24.232 ps (at most 60), u_drain.buffer[5][1]$_DFFE_PP_/CLK; 0 of 1896 pins over
   port_skew/func/SS/clk: 0.028257 ns (at most 0.05555), u_intake.bc_data[17]$_DFFE_PP_/CLK; 0 of 229 port registers over

so no latch clock pin is among the worst any more (78.9 ps before). Slack
and electrical failed there, as on every top before its closing ECO: hold
-41.1 ps at SS (``scan_in[19]`` to ``u_axil.write_word[4]``, 2 endpoints)
and 10 pins over the 304 ps slew limit at SS (worst 401.1 ps at
``place6798/A``). The closing ECO repaired both in its estimate:

.. code-block:: text

   [INFO FLW-0981] ddbp after design repair, changed nets estimated at slow: setup 0.0 ps, hold -41.1 ps, slew 32.5 ps and capacitance 13.78 fF from their limits
   [INFO FLW-0981] ddbp after hold repair, changed nets estimated at fast: setup 110.4 ps, hold 5.0 ps, slew 90.5 ps and capacitance 12.95 fF from their limits
   [INFO FLW-0985] 203 nets routed, 15042 kept their wires and 27 of those were changed by the router, 1 violations
   [ERROR FLW-0986] 1 routing violations left, or nets unrouted

The one violation that the router kept through its 64 passes is an M2
spacing of 13 nm between the port net ``view_tdata[43]`` and the outline's
obstruction beside the pin column. Hold repair had put a buffer on that net
15 um south of the pin, and the router took the net down the pin column on
M3 and jogged it by M2 onto the last M3 track beside the obstruction, where
the via's M2 end lies too near it. The ECO's route step is now split: the
route is saved with its violations (``eco/route.odb``), and a second step
routes each net with a violation again beside keep-outs (flow/lib/eco.tcl,
ROUTING AGAIN). Trials on that saved route, each a full detailed route of
the top on four threads:

* A keep-out on M2 over the violation's box grown by 0.2 um: the router
  made the same jog there and a second one 2.8 um further down, 2
  violations after 64 passes.
* Keep-outs on M1 to M3 along the obstruction's edge, 0.06 um wide and 5 um
  either side of the violation (the committed default): 55 violations after
  the router's first pass, most of them other pin column nets against the
  keep-outs, then 0 after about 20 passes (41 min 47 s). The keep-outs were
  removed and the route saved.
* The ECO's buffer moved beside the pin, so that the port net leaves the pin
  westward (a scratch session, not in the flow): 7 violations after the
  router's first pass; stopped once the keep-outs had cleared.

The routed ECO was then timed on its own extraction, and hold at FF missed:

.. code-block:: text

   [INFO FLW-0978] route round 2: 0 violations
   [INFO FLW-0981] ddbp func at slow: setup 0.0 ps, hold 9.2 ps, slew 44.9 ps and capacitance 13.78 fF from their limits
   [INFO FLW-0981] ddbp func at fast: setup 111.8 ps, hold -1.9 ps, slew 66.5 ps and capacitance 12.95 fF from their limits
   [ERROR FLW-0987] ddbp misses timing in func at fast

The miss, from ``scan_in[19]`` to ``u_axil.write_word[4]`` (SI, on
``lite_clk``), lies on the two hold buffers that the ECO added there: its
repair had left +5.0 ps on estimated nets, 5 ps above its target, and
routing the new nets took 6.9 ps off. The top's hold margin in the ECO is
now 12 ps (flow/eco.mk), and the ECO was started again from its hold repair
on the same design repair: 192 cells new or resized, hold +12.0 ps on
estimated nets. Its first route left the same one violation on
``view_tdata[43]`` (528 nets routed), and its second routing step, with the
same keep-outs as the trial that cleared it, routed the net again and
reached 0 violations (16:44 to about 17:28, four threads). Timed on its own
extraction:

.. code-block:: text

   [INFO FLW-0977] route round 2: 1 nets routed again (view_tdata[43]) with keep-outs: M1 263.352 124.051 263.412 134.069; M2 263.352 124.051 263.412 134.069; M3 263.352 124.051 263.412 134.069
   [INFO FLW-0978] route round 2: 0 violations
   [INFO FLW-0981] ddbp func at slow: setup 0.0 ps, hold 20.8 ps, slew 43.0 ps and capacitance 13.78 fF from their limits
   [INFO FLW-0981] ddbp func at fast: setup 111.8 ps, hold 9.2 ps, slew 53.3 ps and capacitance 12.95 fF from their limits

``signoff run signoff/ddbp.toml -j 3`` on that closed top (this build
folder, 17:46 to 19:51) passed 29 checks and failed two, ``levels`` and
``record``, both because this folder holds no sign-off run of the tile: the
tile had been signed off in the first build's folder, on the same GDS. So
``levels`` found no run of the tile, and ``power`` counted no tile power:
5.68 mW for the top's own cells against 393.03 mW recorded with the eight
tiles (the first build's top had 5.66 mW of its own). Every other figure
lay within the record's tolerance:

.. code-block:: text

   slack       hold +20.8 ps at SS, +14.3 ps at TT, +9.2 ps at FF; setup 0.0 ps at SS (latch), +111.8 ps at FF
   electrical  slew/func/SS: 0 pins over; worst place6784/A 0.261 ns (at most 0.304)
               capacitance/func/SS: 0 pins over; worst _13203_/Y 9.258 fF (at most 23.04)
   clocks      slew/func/TT: 24.229 ps (at most 60), u_drain.buffer[5][1]$_DFFE_PP_/CLK; 0 of 1896 pins over
               port_skew/func/SS/clk: 0.027712 ns (at most 0.05555); 0 of 229 port registers over
   ir          drop/VDD 0.692 % (at most 1.4); drop/VSS 0.97271 % (at most 1.4)
   routing     0 router violations; drc 0 violations on 265 of 1325 windows
   figures     cell_area_um2=2084.6 wire_length_um=3.3564e+05 hold_slack_ns=0.009224 setup_slack_ns=0
               timed_endpoints=10898 placed_cells=14817
   FAIL  levels       fail ddbp_tile: no run of its own has judged this GDS
   FAIL  record       fail power_mw: 5.6847, recorded as 393.03 (within 7.86)

``make check-flat-timing`` on that run's netlist and parasitics, with the
first build's tile sign-off netlist and parasitics (the same tile GDS),
passed in both modes:

.. code-block:: text

   flat func slow: setup 0.0 ps at scan_lockup_28/D, hold 20.8 ps at u_drain.word[1]$_SDFFE_PP0P_/SI, unannotated 0 top 0 tile: PASS (252 s)
   flat func fast: setup 111.8 ps at scan_lockup_22/D, hold 4.8 ps at g_tile[6].u_tile/gen_lane[1].u_lane.next_start[3]$_DFFE_PP_/SI, unannotated 0 top 0 tile: PASS (267 s)
   flat shift slow: setup 4299.5 ps at scan_lockup_28/D, hold 20.8 ps at u_drain.word[1]$_SDFFE_PP0P_/SI, unannotated 0 top 0 tile: PASS (259 s)
   flat shift fast: setup 4556.3 ps at scan_lockup_22/D, hold 4.8 ps at g_tile[6].u_tile/gen_lane[1].u_lane.next_start[3]$_DFFE_PP_/SI, unannotated 0 top 0 tile: PASS (258 s)

The release run builds this same top from the same commit and judges it
with the tile's run in its own folder (runs/release-1.1.rst, run 2).

Own checks
----------

On the final databases, as ``make signoff`` runs them:

* ``check-macro-power`` and ``check-macro-power-broken``, ``sram-skew``:
  pass (above).
* ``ddbp_tile-scan-shift``: chains of 826, 825, 825 and 825, 1,027 bits
  checked, 0 wrong; its broken copy fails. ``ddbp-scan-shift``: 32 chains of
  883 to 885 flops, 8,240 bits checked, 0 wrong; its broken copy fails.
* ``check-four-state`` on the top after its ECO: all 12 control outputs
  known; its broken copy reports ``s_axil_awready`` unknown.
* ``check-slvt``: tile 7.39%, top 5.65%, all levels 7.27% (limit 28%).
* ``check-banned``: no banned instance in the tile (24,645 cells) or the
  top (14,615).
* ``check-floorplan-targets``: tile starting utilization 54.50%, channels
  11.826 and 11.880 um.
* ``check-ir-sum``: VDD 2.23 + 5.01 mV = 1.035%, VSS 2.30 + 6.84 mV =
  1.307% (limit 2%).
* ``check-flat-timing``: **fails**. Setup and the shift corners at SS pass,
  but hold at FF reads -5.4 ps in func and -6.5 ps in shift, from
  ``view_tdata[50]`` to ``u_intake.bc_data[50]``:

  .. code-block:: text

     flat func fast: setup 97.2 ps at scan_lockup_30/D, hold -5.4 ps at u_intake.bc_data[50]$_DFFE_PP_/D, unannotated 0 top 0 tile: FAIL (254 s)
     port budgets of clk count from g_tile[4].u_tile/gen_lane[0].u_lane.next_inverse[57]$_DFFE_PP_/CLK

  In the flat netlist the port budgets count from the register whose
  clock arrival lies nearest the mean of all registers, 26,400 of which are
  in the tiles, and that reference is 80 ps ahead of this port register at
  FF. The hierarchical sign-off counts from the top's port registers, as the
  specification does, and passes hold there at +4.3 ps. The top's clock
  balance also ended 20.9 ps short of its target after six rounds
  (FLW-0967), which release 1.0 did not; whether that adds to this miss was
  not analysed.

  The plan counts the top's port budgets from the mean clock arrival at the
  port registers, and the top's sign-off, which reads the tiles as blocks,
  measures that mean over the top's own registers. The flat script now
  leaves the registers inside the tile copies out of the mean that the SDC's
  helper measures (commit 437fb08); every path is timed as before. Run again
  on this build's sign-off netlists and parasitics, it picks the top's
  sign-off's references at both corners and passes:

  .. code-block:: text

     port budgets of clk count from u_sequencer.seq_b128[2]$_DFFE_PP_/CLK       (SS; the top's sign-off: the same)
     port budgets of clk count from u_status.dropped[1]$_SDFFE_PP0P_/CLK       (FF; the top's sign-off: the same)
     flat func slow: setup 0.0 ps at scan_lockup_30/D, hold 11.2 ps at u_axil.write_bits[2]$_DFFE_PP_/SI, unannotated 0 top 0 tile: PASS (235 s)
     flat func fast: setup 97.2 ps at scan_lockup_30/D, hold 4.3 ps at u_drain.buffer[4][64]$_DFFE_PP_/D, unannotated 0 top 0 tile: PASS (234 s)
     flat shift slow: setup 4272.6 ps at scan_lockup_30/D, hold 11.2 ps at u_axil.write_bits[2]$_DFFE_PP_/SI, unannotated 0 top 0 tile: PASS (231 s)
     flat shift fast: setup 4541.7 ps at scan_lockup_30/D, hold 4.3 ps at u_drain.buffer[4][64]$_DFFE_PP_/D, unannotated 0 top 0 tile: PASS (233 s)

  The worst hold at FF is now the top's sign-off's figure (+4.3 ps at the
  same register), so the tiles' paths read no worse flat than that. With a
  hold budget of -60 ps on the view inputs (a changed copy of the port
  constraints), the func session at FF fails at -54.2 ps at
  ``u_intake.bc_data[50]``, so the port path of the first miss reads +5.8
  ps against the top's registers.

Not run or not done
-------------------

* The release run of 1.1 is recorded in runs/release-1.1.rst (run 2).
* The top with the latches' own clock buffers was signed off in its own
  folder without the tile's run (The top, third pass), so there ``levels``
  and ``record`` failed; its release sign-off is in runs/release-1.1.rst.
* ``make handoff`` wrote the views of this build (the top's before the
  latch buffers), and ``make pin-order`` read them: every pin and position
  is that of release 1.0.
* The ``make handoff`` run found the closing ECO's final report older than
  its inputs and ran it again. The DEF that it wrote equals the one written
  from the database that sign-off read (the hand-off copy, whose SHA-256
  sign-off recorded).

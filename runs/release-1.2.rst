Release 1.2: release run
========================

Release 1.2 is made by one uninterrupted ``make release`` on a clean
checkout with ``build/`` a link to an empty folder: ``make signoff`` with
``signoff run --release`` at both levels, where nothing may be open
(signoff/pending is empty) and every figure must lie within the tolerance of
runs/signoff.csv. The figures recorded there are those of the first build
(runs/release-1.2-build.rst).

The run
-------

* Commit d85c6ea, cloned fresh into an empty folder, with ``build/`` a link
  to an empty folder. signoff/pending empty.
* ``make release`` started at 04:16:44 and its log ended at 08:13:45
  (3 h 57 min on 15 cores). Every step that it ran passed, and make gave no
  error. The exit status itself was not kept, since the command ran in the
  background with its output in a log.
* The kit update, the tile's flow from synthesis to GDS (04:17 to 04:59),
  the tile's sign-off and its own checks, the top's flow (4,102 s), the
  top's closing ECO (3,236 s), the top's sign-off and its own checks, in
  that order; the own checks of each level ran beside its sign-off.

.. code-block:: text

   $ make release            (04:16:44 to 08:13:45)
   PASS signoff-ddbp_tile (1093 s)
   PASS check-macro-power (0 s)
   PASS sram-skew (66 s)
   PASS check-macro-power-broken (338 s)
   PASS ddbp-finish (4102 s)
   PASS ddbp-eco (3236 s)
   6 passed, 0 failed
   PASS signoff-ddbp (3972 s)
   PASS check-ir-sum (2 s)
   PASS check-flat-timing (238 s)
   PASS check-slvt (3 s)
   PASS check-floorplan-targets (1 s)
   PASS check-banned (3 s)
   PASS check-spares (3 s)
   PASS check-spares-broken (23 s)
   PASS check-spare-reach (8 s)
   PASS check-spare-reach-broken (9 s)
   PASS check-four-state (97 s)
   PASS check-four-state-broken (103 s)
   PASS ddbp_tile-scan-shift (107 s)
   PASS ddbp_tile-scan-shift-broken (102 s)
   PASS ddbp-scan-shift (890 s)
   PASS ddbp-scan-shift-broken (836 s)
   16 passed, 0 failed

   SIGNOFF PASS ddbp_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: bench_view_cycles=1042 synth_cells=20756 die_area_um2=8287.7 core_area_um2=8089 cell_area_um2=3390.9
            wire_length_um=1.061e+05 power_mw=48.538 period_ns=1.111 setup_slack_ns=0.037548 hold_slack_ns=0.00611
            timed_endpoints=14154 exceptions=4 excepted_endpoints=0

   SIGNOFF PASS ddbp: 31 passed; not applicable: frozen, antenna, rebuilt
   figures: bench_view_cycles=1042 synth_cells=10318 die_area_um2=1.2745e+05 core_area_um2=1.2662e+05 cell_area_um2=1989.8
            wire_length_um=3.3658e+05 power_mw=394.09 period_ns=1.111 setup_slack_ns=0 hold_slack_ns=0.012016
            timed_endpoints=11012 exceptions=4 excepted_endpoints=0

Both runs had ``--release``: nothing was open, ``record`` passed on all 15
items at each level against runs/signoff.csv as committed, each figure
equal to the recorded one, and ``faults`` caught the planted open SRAM read
gate at each level (the top's bench stopped on the SRAM model's assertion
``read port clocked with its enable low`` in tile 0, lane 0, bank 0).
``levels`` found the tile's run of the same GDS, and ``goals`` passed:
394.09 mW against 425 mW, 1,042 cycles a view against 1,100, and the die
area at its limit of 127,450 um2.

The flow is deterministic at its pinned thread counts. The final databases
of this run equal those of the first build byte for byte (SHA-1 feb054f of
the tile's ``6_final.odb``, 5675bcb of the top's ``eco/6_final.odb``), and
the hash column of the flow's stage table gives equal values at every stage
from synthesis on at both levels. The first build's top log holds two runs
of that table, whose ``5_1_grt`` hashes differ while the routed databases
after them are equal; this run's equals the first. In full, as ``sha1sum``
gave them on the release run's build folder:

.. code-block:: text

   feb054f6863d8981dfcebc19e4cea70617153d71  build/ddbp_tile/results/asap7/ddbp_tile/base/6_final.odb
   5675bcb1649c2f0f7ce3479b3574773e5b4593de  build/ddbp/results/asap7/ddbp/eco/6_final.odb

The top's closing ECO, as in the first build:

.. code-block:: text

   [INFO FLW-0981] ddbp before design repair, 0 cells swapped at slow: setup 0.0 ps, hold -19.2 ps, slew -20.4 ps and capacitance 11.93 fF from their limits
   [INFO FLW-0999] 1 nets split by load slew, 4 buffers added
   [INFO FLW-0981] ddbp before hold repair at fast: setup 117.5 ps, hold -8.4 ps, slew 40.0 ps and capacitance 10.59 fF from their limits
   [INFO FLW-0982] 156 cells new or resized, 312 nets on them to route (0 wires removed here, the others by the repair)
   [INFO FLW-0981] ddbp func at slow: setup 0.0 ps, hold 28.8 ps, slew 41.8 ps and capacitance 11.92 fF from their limits
   [INFO FLW-0981] ddbp func at fast: setup 121.0 ps, hold 12.0 ps, slew 40.0 ps and capacitance 10.58 fF from their limits

The top's sign-off, from its report:

.. code-block:: text

   slack       setup 0 ns at SS (func, the lockup latches borrow), +121.0 ps at FF; shift +4.31 ns at SS
               hold +28.8 ps at SS, +19.3 ps at TT, +12.0 ps at FF
   electrical  slew/func/SS: 0 pins over; worst place7961/A 0.2622 ns (at most 0.304)
               capacitance/func/SS: 0 pins over; worst _12908_/Y 11.12 fF (at most 23.04)
   clocks      slew/func/TT: 27.862 ps (at most 60); 0 of 1953 pins over
               port_skew/func/SS/clk: 0.026194 ns (at most 0.05555), mean 0.4727; 0 of 228 port registers over
               port_skew/func/SS/lite_clk: 0.0010083 ns (at most 0.1111), mean 0.4903; 0 of 66 port registers over
   ir          drop/VDD 0.74843 % (at most 1.4); drop/VSS 0.78814 % (at most 1.4)
   routing     0 violations, 0 shorts, 0 of 14468 signal nets open; drc ran 258 rules, passed
   goals       power_mw 394.09 (at most 425)

The own checks:

.. code-block:: text

   PASS SLVT share ddbp_tile (6_final): 7.29% of 25028 cells (SLVT 1824, LVT 5097, RVT 18107), limit 28%
   PASS SLVT share ddbp (6_final, tiles aside): 5.75% of 14272 cells (SLVT 821, LVT 5069, RVT 8382), limit 28%
   PASS SLVT share all levels (8 x ddbp_tile + ddbp): 7.19% of 214496 cells (SLVT 15413, LVT 45845, RVT 153238), limit 28%
   PASS IR sum VDD: 3.25 + 5.24 = 8.49 mV, 1.213% of 0.700 V, limit 2%
   PASS IR sum VSS: 2.60 + 5.52 = 8.12 mV, 1.160% of 0.700 V, limit 2%
   flat func slow: setup 0.0 ps at scan_lockup_28/D, hold 28.8 ps at u_drain.flight_last[2]$_DFF_P_/SI, unannotated 0 top 0 tile: PASS (191 s)
   flat func fast: setup 121.0 ps at scan_lockup_28/D, hold 6.7 ps at g_tile[0].u_tile/gen_lane[0].u_lane.u_rmw.data_value[27]$_DFF_P_/SI, unannotated 0 top 0 tile: PASS (224 s)
   flat shift slow: setup 4311.8 ps at scan_lockup_28/D, hold 28.8 ps at u_drain.flight_last[2]$_DFF_P_/SI, unannotated 0 top 0 tile: PASS (227 s)
   flat shift fast: setup 4565.5 ps at scan_lockup_28/D, hold 6.7 ps at g_tile[0].u_tile/gen_lane[0].u_lane.u_rmw.data_value[27]$_DFF_P_/SI, unannotated 0 top 0 tile: PASS (237 s)
   PASS starting utilization ddbp_tile: 54.50% (2722.8 um2 of cells and 1685.4 um2 of macros in 8089.0 um2), limit 54% +/- 1
   PASS vertical channel g_tile[1].u_tile to g_tile[3].u_tile: 11.880 um, limit 12 um
   PASS horizontal channel g_tile[2].u_tile to g_tile[5].u_tile: 11.826 um, limit 12 um
   PASS banned cells ddbp_tile (6_final.odb): 0 instances of 0 cell names among 25028 standard cells
   PASS banned cells ddbp (6_final.odb): 0 instances of 0 cell names among 14272 standard cells
   SPARES PASS ddbp_tile: 10 clusters, 260 cells, 0 revision bits
   SPARES PASS ddbp: 19 clusters, 510 cells, 8 revision bits
   PASS intake: registers in x 222 to 258 um, y 35 to 77 um; from (258, 77) 15 clusters within 100 um, 360 spare cells and 45 flops
   PASS regfile: registers in x 205 to 226 um, y 1 to 38 um; from (205, 1) 10 clusters within 100 um, 240 spare cells and 30 flops
   PASS geometry: registers in x 194 to 249 um, y 49 to 79 um; from (194, 49) 14 clusters within 100 um, 336 spare cells and 42 flops
   PASS sequencer: registers in x 220 to 238 um, y 20 to 72 um; from (220, 20) 13 clusters within 100 um, 312 spare cells and 39 flops
   PASS drain: registers in x 224 to 262 um, y 15 to 112 um; from (224, 15) 13 clusters within 100 um, 312 spare cells and 39 flops
   ddbp_tile scan shift: chain lengths 833 833 833 832, 1025 bits checked, 0 wrong
   ddbp scan shift: 32 chains of 892 to 894 flops, tile chains 833 833 833 832, 8231 bits checked, 0 wrong
   FOUR STATE PASS
   MACRO POWER PASS

(The other four channel lines, all at 11.826 or 11.880 um, are left out
here.) Release 1.2 is made by this run.

Before and after
----------------

Both columns are release runs: 1.1 from runs/release-1.1.rst (run 2), 1.2
from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 release
     - 1.2 release
   * - tile setup at SS
     - +42.0 ps
     - +37.5 ps
   * - tile hold at FF
     - +1.2 ps
     - +6.1 ps
   * - tile power on the workload at TT
     - 48.42 mW
     - 48.54 mW
   * - tile placed cells (without the pool)
     - 24,645
     - 25,028 (24,768)
   * - tile cell area
     - 3,348.7 um2
     - 3,390.9 um2
   * - tile scan chains
     - 825 or 826 flops
     - 832 or 833 flops
   * - top setup at SS, func
     - 0.0 ps (latches borrow)
     - 0.0 ps (latches borrow)
   * - top setup margin on registers at SS (``make report-setup-margin``)
     - +67.6 ps
     - +40.8 ps
   * - top hold at SS, TT and FF
     - +20.8, +14.3 and +9.2 ps
     - +28.8, +19.3 and +12.0 ps
   * - top worst slew at SS
     - 261.0 ps of 304
     - 262.2 ps of 304
   * - top clock slew at TT
     - 24.2 ps of 60
     - 27.9 ps of 60
   * - top port skew at SS (clk)
     - 27.7 ps of 55.6
     - 26.2 ps of 55.6
   * - top synthesised cells
     - 10,557
     - 10,318
   * - top placed cells (without the pool)
     - 14,817
     - 14,272 (13,762)
   * - top cell area
     - 2,084.6 um2
     - 1,989.8 um2
   * - block power on the workload at TT
     - 393.05 mW
     - 394.09 mW
   * - top IR drop, VDD and VSS
     - 0.692% and 0.973%
     - 0.748% and 0.788%
   * - IR sum, VDD and VSS
     - 1.012% and 1.304%
     - 1.213% and 1.160%
   * - flat hold at FF, func and shift
     - +4.8 ps
     - +6.7 ps
   * - SLVT share, all levels
     - 7.26% of 211,977 cells
     - 7.19% of 214,496 cells
   * - top scan chains (top segment and tile chain)
     - 883 to 885 flops
     - 892 to 894 flops
   * - spare pool
     - none
     - 10 clusters (260 cells) a tile, 19 clusters (494 cells) and 16
       revision cells at the top
   * - ``ID``
     - 0x0DDB0001 from a constant
     - 0x0DDB0001, low byte from kept tie cells
   * - wall time of ``make release``
     - 5 h 21 min
     - 3 h 57 min

1.1's release run also had the top's closing ECO route again one net with
keep-outs (FLW-0977), and its machine was shared with a second build for
three hours; 1.2's ECO routed clean at its first detailed route, and the
machine ran nothing else beside it but two checks of a few seconds each.

After the run
-------------

In the same clone and build folder:

* ``make handoff`` (08:22:15 to 08:25:07) wrote both levels' views to
  ``build/handoff``: database, GDS, LEF, netlist, Liberty and SPEF for each
  corner, and the func and shift SDCs. It ran no flow stage again; the
  hand-off databases are the sign-off's (SHA-1 feb054f and 5675bcb).
* ``make pin-order`` read the hand-off LEFs: ``PASS 310 pins on their
  planned edges``, and doc/pin_order.rst came out unchanged.
* ``make report-setup-margin`` on this run's top (finding F1, runs/release-1.2-build.rst)::

    setup margin: registers 40.8 ps at u_drain.patch_tdata[26]$_DFFE_PP_/D from patch_tready
    setup margin: latches into tiles 439.4 ps at g_tile[7].u_tile/scan_in[0] from scan_lockup_28/Q

* runs/signoff.csv was not written again: every figure of this run equals
  the recorded one.
* The committed pictures are from the first build, whose final databases
  this run's equal; ``make doc-images`` was not run again.

``check-spares`` with the revision placement rule of commit e8ec422, which
came after d85c6ea and so was not part of this run, was run afterwards from
that commit on this run's databases (``make check-spares
check-spares-broken`` with the folders pointed at this build): both levels
passed, and the six broken copies (four at the top, two in the tile), the
new one with ``spare_revision_3_high`` moved 20 um away from its load
included, were each caught on the changed cell.

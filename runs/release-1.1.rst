Release 1.1: release runs
=========================

Release 1.1 is made by one uninterrupted ``make release`` on a clean
checkout with ``build/`` a link to an empty folder: ``make signoff`` with
``signoff run --release`` at both levels, where nothing may be open
(signoff/pending is empty) and every figure must lie within the tolerance of
runs/signoff.csv. The figures recorded there are those of the first build
(runs/release-1.1-build.rst).

Run 1: stopped in the top's detailed route
------------------------------------------

* Commit 437fb08, cloned fresh into an empty folder, with ``build/`` a link
  to an empty folder. signoff/pending empty.
* ``make release`` started at 11:14:38 and was stopped at 12:53, during the
  top's detailed route, by hand.
* Why it was stopped: the flow is deterministic, and a second build folder
  (the first build's tile and top placement, the top rebuilt from its clock
  tree with the latches' own clock buffers of commit 13bcff8) was one stage
  ahead on the same inputs. Its tile databases and the top's clock tree log
  equal the release run's (SHA-1 of the tile's ``3_5_place_dp``, ``4_1_cts``
  and ``5_2_route`` databases; the top's balance rounds and latch buffers
  line for line). In that folder the top's closing ECO stopped on one
  routing violation that its router did not clear in 64 passes
  (FLW-0986): a hold buffer on ``view_tdata[43]`` drew the port net down to
  M2, 13 nm from the outline's obstruction beside the pin column. On the
  same inputs the release run was expected to stop there too (this was not
  run out), and it was stopped to free its cores for the fix of the ECO's
  route step (runs/release-1.1-build.rst, Second top).

What the run had finished, with the release bars:

.. code-block:: text

   $ make release            (11:14:38, stopped 12:53)
   tile flow, synthesis to GDS: 2,265 s
   PASS signoff-ddbp_tile 1028 s
   PASS check-macro-power 1 s
   PASS sram-skew 74 s
   PASS check-macro-power-broken 355 s

   SIGNOFF PASS ddbp_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: bench_view_cycles=1042 synth_cells=20756 die_area_um2=8287.7 core_area_um2=8089 cell_area_um2=3348.7
            wire_length_um=1.0529e+05 power_mw=48.421 period_ns=1.111 setup_slack_ns=0.041966 hold_slack_ns=0.001169
            timed_endpoints=14094 exceptions=4 excepted_endpoints=0

The tile's ``record`` check passed on all 15 items and its ``faults`` check
caught the planted open read gate. Every tile figure equals the first
build's. This is the tile's sign-off with the release bars; the release
itself needs the top in the same run, so release 1.1 is not made.

Run 2: release 1.1 made
-----------------------

* Commit 9cca2c0, cloned fresh into an empty folder, with ``build/`` a link
  to an empty folder. signoff/pending empty. The top's closing ECO of this
  commit saves a route with a violation and routes such a net again beside
  keep-outs (commit 3d36704), with a hold margin of 12 ps.
* ``make release`` started at 16:43:55 and ended at 22:05:17 with exit 0
  (5 h 21 min on 15 cores). During its first hour a second build folder
  finished the same top's closing ECO on four threads, and during its
  second and third hours that folder's sign-off ran on three
  (runs/release-1.1-build.rst, The top, third pass).

.. code-block:: text

   $ make release            (16:43:55 to 22:05:17, exit 0)
   tile flow, synthesis to GDS: 16:44 to 17:35
   PASS signoff-ddbp_tile (1140 s)
   PASS check-macro-power (0 s)
   PASS sram-skew (68 s)
   PASS check-macro-power-broken (266 s)
   PASS ddbp-finish (4368 s)
   PASS ddbp-eco (7268 s)
   6 passed, 0 failed
   PASS signoff-ddbp (4266 s)
   PASS check-ir-sum (2 s)
   PASS check-flat-timing (228 s)
   PASS check-slvt (4 s)
   PASS check-floorplan-targets (1 s)
   PASS check-banned (5 s)
   PASS check-four-state (92 s)
   PASS check-four-state-broken (101 s)
   PASS ddbp_tile-scan-shift (87 s)
   PASS ddbp_tile-scan-shift-broken (83 s)
   PASS ddbp-scan-shift (781 s)
   PASS ddbp-scan-shift-broken (813 s)
   12 passed, 0 failed

   SIGNOFF PASS ddbp_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: bench_view_cycles=1042 synth_cells=20756 die_area_um2=8287.7 core_area_um2=8089 cell_area_um2=3348.7
            wire_length_um=1.0529e+05 power_mw=48.421 period_ns=1.111 setup_slack_ns=0.041966 hold_slack_ns=0.001169
            timed_endpoints=14094 exceptions=4 excepted_endpoints=0

   SIGNOFF PASS ddbp: 31 passed; not applicable: frozen, antenna, rebuilt
   figures: bench_view_cycles=1042 synth_cells=10557 die_area_um2=1.2745e+05 core_area_um2=1.2662e+05 cell_area_um2=2084.6
            wire_length_um=3.3564e+05 power_mw=393.05 period_ns=1.111 setup_slack_ns=0 hold_slack_ns=0.009224
            timed_endpoints=10898 exceptions=4 excepted_endpoints=0

Both runs had ``--release``: nothing was open, ``record`` passed on all 15
items at each level against runs/signoff.csv as committed (the top's cell
area 2084.6 against 2071.6 of the first build, within 41.4), and ``faults``
caught the planted open SRAM port gate at each level. ``levels`` found the
tile's run of the same GDS, and ``goals`` passed: 393.05 mW against 425 mW,
and 1,042 cycles a view against 1,100. The tile's databases equal the first
build's (SHA-1 of ``6_final.odb``), and the top's final database equals the
one closed in the second build folder (SHA-1 ab788bf of ``6_final.odb``).

The top's closing ECO, as in that folder:

.. code-block:: text

   [INFO FLW-0982] 192 cells new or resized, 383 nets on them to route (0 wires removed here, the others by the repair)
   [INFO FLW-0981] ddbp after hold repair, changed nets estimated at fast: setup 110.4 ps, hold 12.0 ps, slew 90.5 ps and capacitance 12.95 fF from their limits
   [INFO FLW-0985] 528 nets routed, 14880 kept their wires and 38 of those were changed by the router, 1 violations
   [INFO FLW-0977] route round 2: 1 nets routed again (view_tdata[43]) with keep-outs: M1 263.352 124.051 263.412 134.069; M2 263.352 124.051 263.412 134.069; M3 263.352 124.051 263.412 134.069
   [INFO FLW-0981] ddbp func at slow: setup 0.0 ps, hold 20.8 ps, slew 43.0 ps and capacitance 13.78 fF from their limits
   [INFO FLW-0981] ddbp func at fast: setup 111.8 ps, hold 9.2 ps, slew 53.3 ps and capacitance 12.95 fF from their limits

The top's sign-off, from its report:

.. code-block:: text

   slack       setup 0.0 ps at SS (func, the lockup latches borrow), +111.8 ps at FF; shift +4.30 ns at SS
               hold +20.8 ps at SS, +14.3 ps at TT, +9.2 ps at FF
   electrical  slew/func/SS: 0 pins over; worst place6784/A 0.261 ns (at most 0.304)
               capacitance/func/SS: 0 pins over; worst _13203_/Y 9.258 fF (at most 23.04)
   clocks      slew/func/TT: 24.229 ps (at most 60), u_drain.buffer[5][1]$_DFFE_PP_/CLK; 0 of 1896 pins over
               port_skew/func/SS/clk: 0.027712 ns (at most 0.05555), mean 0.5218; 0 of 229 port registers over
               port_skew/func/SS/lite_clk: 0.0020434 ns (at most 0.1111), mean 0.5498; 0 of 66 port registers over
   ir          drop/VDD 0.692 % (at most 1.4); drop/VSS 0.97271 % (at most 1.4)
   routing     0 router violations; drc 0 violations on 265 of 1325 windows
   goals       power_mw 393.05 (at most 425)

The own checks:

.. code-block:: text

   PASS SLVT share ddbp_tile (6_final): 7.39% of 24645 cells (SLVT 1821, LVT 4974, RVT 17850), limit 28%
   PASS SLVT share ddbp (6_final, tiles aside): 5.52% of 14817 cells (SLVT 818, LVT 5220, RVT 8779), limit 28%
   PASS SLVT share all levels (8 x ddbp_tile + ddbp): 7.26% of 211977 cells (SLVT 15386, LVT 45012, RVT 151579), limit 28%
   PASS IR sum VDD: 2.23 + 4.85 = 7.08 mV, 1.012% of 0.700 V, limit 2%
   PASS IR sum VSS: 2.30 + 6.83 = 9.13 mV, 1.304% of 0.700 V, limit 2%
   flat func slow: setup 0.0 ps at scan_lockup_28/D, hold 20.8 ps at u_drain.word[1]$_SDFFE_PP0P_/SI, unannotated 0 top 0 tile: PASS (223 s)
   flat func fast: setup 111.8 ps at scan_lockup_22/D, hold 4.8 ps at g_tile[6].u_tile/gen_lane[1].u_lane.next_start[3]$_DFFE_PP_/SI, unannotated 0 top 0 tile: PASS (218 s)
   flat shift slow: setup 4299.5 ps at scan_lockup_28/D, hold 20.8 ps at u_drain.word[1]$_SDFFE_PP0P_/SI, unannotated 0 top 0 tile: PASS (217 s)
   flat shift fast: setup 4556.3 ps at scan_lockup_22/D, hold 4.8 ps at g_tile[6].u_tile/gen_lane[1].u_lane.next_start[3]$_DFFE_PP_/SI, unannotated 0 top 0 tile: PASS (226 s)
   PASS starting utilization ddbp_tile: 54.50% (2722.8 um2 of cells and 1685.4 um2 of macros in 8089.0 um2), limit 54% +/- 1
   PASS banned cells ddbp_tile (6_final.odb): 0 instances of 0 cell names among 24645 standard cells
   PASS banned cells ddbp (6_final.odb): 0 instances of 0 cell names among 14817 standard cells
   ddbp_tile scan shift: chain lengths 826 825 825 825, 1027 bits checked, 0 wrong
   ddbp scan shift: 32 chains of 883 to 885 flops, tile chains 826 825 825 825, 8240 bits checked, 0 wrong
   FOUR STATE PASS

Release 1.1 is made by this run.

After the run, in the same clone and build folder:

* ``make handoff`` (22:07:48 to 22:10:47) wrote both levels' views to
  ``build/handoff``: database, GDS, LEF, netlist, Liberty and SPEF for each
  corner, and the func and shift SDCs. It ran no flow stage again; the top's
  hand-off database is the sign-off's (SHA-1 ab788bf).
* ``make pin-order`` read the hand-off LEFs: ``PASS 310 pins on their
  planned edges``, and doc/pin_order.rst came out unchanged.
* ``make doc-images``: the routed top's picture is new (the rebuilt clock
  tree and the ECO); the other three came out pixel-equal.
* ``signoff run signoff/ddbp.toml --only design,bench,size,placement,
  routing,power,slack,constrained,exceptions,levels --record`` wrote the
  top's figures of this build to runs/signoff.csv, in place of the first
  build's: cell area 2084.59 um2 (was 2071.58), hold slack 9.224 ps (was
  4.287), power 393.052 mW (was 393.028) and wire length 335,640 um (was
  335,680). The tile's rows were not written again; its figures equal the
  recorded ones.

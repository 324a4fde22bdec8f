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

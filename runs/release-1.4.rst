Release 1.4: release run
========================

Release 1.4, the 1 GHz grade, is made by one uninterrupted ``make release``
on a clean checkout with ``build/`` a link to an empty folder: ``make
signoff-1g`` with ``signoff run --release`` on ``ddbp_tile_1g`` and
``ddbp_1g``, where nothing may be open (signoff/pending is empty) and every
figure must lie within the tolerance of runs/signoff.csv, whose grade rows
are those of the first build (runs/release-1.4-build.rst).

The run
-------

* Commit 22dd732 (22dd732626970a1e95de1896106c52336a66508d), cloned fresh
  into an empty folder, with ``build/`` a link to an empty folder under
  /var/cache. signoff/pending empty. The command and its log, as run::

    (date -u +"start %F %T"; echo "commit $(git rev-parse HEAD)"; make release; echo "exit $?"; date -u +"end %F %T") > /var/cache/rel14.log 2>&1

* The log starts with ``start 2026-12-28 10:18:08`` and ends with::

    20 passed, 0 failed
    make[1]: Leaving directory '/work/rel14'
    exit 0
    end 2026-12-28 12:39:58

  make's exit status was 0, after 2 h 21 min 50 s on 15 cores.
* Beside it, from about 12:20 on, two bench runs with coverage and mutants
  (3 threads each) in another clone and build folder; they share no file
  with this run.

.. code-block:: text

   $ make release            (10:18:08 to 12:39:58)
   PASS signoff-ddbp_tile_1g (789 s)
   PASS check-macro-power (0 s)
   PASS sram-skew (50 s)
   PASS check-macro-power-broken (244 s)
   PASS ddbp_1g-finish (2188 s)
   PASS ddbp_1g-eco (1901 s)
   6 passed, 0 failed
   PASS signoff-ddbp_1g (2604 s)
   PASS check-ir-sum (1 s)
   PASS check-flat-timing (142 s)
   PASS report-setup-margin (13 s)
   PASS handoff-1g (93 s)
   PASS pin-order-1g (1 s)
   PASS pin-order-1g-broken (1 s)
   PASS check-slvt (3 s)
   PASS check-floorplan-targets (2 s)
   PASS check-banned (2 s)
   PASS check-spares-1g (5 s)
   PASS check-spares-1g-broken (25 s)
   PASS check-spare-reach-1g (5 s)
   PASS check-spare-reach-1g-broken (6 s)
   PASS check-four-state (72 s)
   PASS check-four-state-broken (75 s)
   PASS ddbp_tile-scan-shift (92 s)
   PASS ddbp_tile-scan-shift-broken (58 s)
   PASS ddbp-scan-shift (799 s)
   PASS ddbp-scan-shift-broken (884 s)
   20 passed, 0 failed

   SIGNOFF PASS ddbp_tile_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: bench_view_cycles=1042 synth_cells=20756 die_area_um2=8287.7 core_area_um2=8089 cell_area_um2=3415.2
            wire_length_um=1.0641e+05 power_mw=54.044 period_ns=1 setup_slack_ns=0.030362 hold_slack_ns=0.006486
            timed_endpoints=14154 exceptions=4 excepted_endpoints=0

   SIGNOFF PASS ddbp_1g: 31 passed; not applicable: frozen, antenna, rebuilt
   figures: bench_view_cycles=1042 synth_cells=10888 die_area_um2=1.2745e+05 core_area_um2=1.2662e+05 cell_area_um2=2092
            wire_length_um=3.4656e+05 power_mw=439.62 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.005353
            timed_endpoints=12264 exceptions=4 excepted_endpoints=0

Both runs had ``--release``: nothing was open, and ``record`` passed on all
15 items at each level against runs/signoff.csv as committed. Every figure
above equals the first build's. ``goals`` and ``faults`` passed at both
levels.

Own checks in the same run:

.. code-block:: text

   PASS IR sum VDD: 3.05 + 9.73 = 12.78 mV, 1.825% of 0.700 V, limit 2%
   PASS IR sum VSS: 2.90 + 8.93 = 11.83 mV, 1.690% of 0.700 V, limit 2%
   setup margin: registers 27.0 ps at u_drain.pending[1]$_SDFF_PN0_/D from patch_tready
   setup margin: latches into tiles 293.5 ps at g_tile[7].u_tile/scan_in[0] from scan_lockup_28/Q
   flat func slow: setup 0.0 ps at scan_lockup_28/D, hold 5.4 ps at u_axil.s_axil_bvalid$_DFF_P_/SI: PASS
   flat func fast: setup 58.6 ps at scan_lockup_28/D, hold 6.5 ps at g_tile[6].u_tile/gen_lane[0].u_lane.u_rmw.data_value[27]$_DFF_P_/D: PASS
   PASS SLVT share all levels (8 x ddbp_tile + ddbp): 8.48% of 216594 cells (SLVT 18363, LVT 47190, RVT 151041), limit 28%

Databases
---------

``sha1sum`` on this run's build folder:

.. code-block:: text

   3b04fd3c826c58151c5a428363730af07554c8e4  build/ddbp_tile_1g/results/asap7/ddbp_tile_1g/base/6_final.odb
   6583ece4564c4058f607b2724d5ba1ed6457cad6  build/ddbp_1g/results/asap7/ddbp_1g/eco/6_final.odb

They were not compared with the first build's databases: that build's
folder was lost with the machine it ran on, and its record wrote no SHA-1.
What was compared is the 15 recorded figures at each level (``record``,
above), all equal.

Compared with 1.3's release run
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (900 MHz)
     - 1.4 (1 GHz)
   * - tile setup, hold
     - +37.5 ps, +6.1 ps
     - +30.4 ps, +6.5 ps
   * - top setup on registers, hold
     - +40.8 ps, +12.0 ps
     - +27.0 ps, +5.4 ps
   * - power, top and tile
     - 394.09 mW, 48.54 mW
     - 439.62 mW, 54.04 mW
   * - IR sum VDD
     - 1.213%
     - 1.825%
   * - SLVT share, all levels
     - 7.19% of 214,496 cells
     - 8.48% of 216,594 cells
   * - time of ``make release``
     - 4 h 44 min
     - 2 h 22 min

Not done here
-------------

* The thin margins of the first build stand unchanged: top hold +5.4 ps at
  SS, top IR 1.389% of its 1.4% share, ``patch_tready`` registers +27.0 ps.

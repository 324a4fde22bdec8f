Release 1.3: release run
========================

Release 1.3 is made by one uninterrupted ``make release`` on a clean
checkout with ``build/`` a link to an empty folder: ``make signoff`` with
``signoff run --release`` on ``ddbp_tile``, ``ddbp`` (1.2's top, the base
of the change) and ``ddbp_metal`` (the top changed in metal), where nothing
may be open (signoff/pending is empty) and every figure must lie within the
tolerance of runs/signoff.csv. The figures recorded there are those of the
first build (runs/release-1.3-build.rst for ``ddbp_metal``,
runs/release-1.2-build.rst for the two 1.2 levels).

The run
-------

* Commit 2e7155a (2e7155aeec02b599b33f6458669640d1972be4c4), cloned fresh
  into an empty folder, with ``build/`` a link to an empty folder under
  /var/cache. signoff/pending empty. The machine ran nothing else beside it.
* The command and its log, as run::

    (date -u +"start %F %T"; echo "commit $(git rev-parse HEAD)"; make release; echo "exit $?"; date -u +"end %F %T") > /var/cache/rel13.log 2>&1

* The log starts with ``start 2026-12-27 15:07:14`` and ends with::

    25 passed, 0 failed
    make[1]: Leaving directory '/work/rel13'
    exit 0
    end 2026-12-27 19:51:57

  make's exit status was 0, after 4 h 44 min 43 s on 15 cores (the plan
  allowed 5 h 30 min).
* Order: the kit update and the tile's flow from synthesis to GDS (15:07 to
  about 16:00); then the tile's sign-off with its own checks beside the
  top's flow (4,413 s) and its closing ECO (3,042 s); then two lanes side by
  side, the first with the sign-off of 1.2's top and every own check on the
  metal database, the second with the metal change from synthesis of the
  patched copy to its sign-off, the flat timing, the hand-off and the pin
  order.

.. code-block:: text

   $ make release            (15:07:14 to 19:51:57)
   PASS signoff-ddbp_tile (1108 s)
   PASS check-macro-power (0 s)
   PASS sram-skew (75 s)
   PASS check-macro-power-broken (370 s)
   PASS ddbp-finish (4413 s)
   PASS ddbp-eco (3042 s)
   6 passed, 0 failed
   PASS signoff-ddbp (4304 s)
   PASS check-slvt (3 s)
   PASS check-floorplan-targets (2 s)
   PASS check-banned (5 s)
   PASS check-spares (6 s)
   PASS check-spares-broken (48 s)
   PASS check-spare-reach (9 s)
   PASS check-spare-reach-broken (9 s)
   PASS check-four-state (89 s)
   PASS check-four-state-broken (97 s)
   PASS ddbp_tile-scan-shift (102 s)
   PASS ddbp_tile-scan-shift-broken (84 s)
   PASS ddbp-scan-shift (899 s)
   PASS ddbp-scan-shift-broken (883 s)
   PASS metal-base-broken (0 s)
   PASS metal-record (211 s)
   PASS metal-synth (67 s)
   PASS metal-cones (30 s)
   PASS ddbp-metal (2153 s)
   PASS signoff-ddbp_metal (4436 s)
   PASS check-ir-sum (1 s)
   PASS check-flat-timing (248 s)
   PASS report-setup-margin (20 s)
   PASS handoff (169 s)
   PASS pin-order (1 s)
   25 passed, 0 failed

   SIGNOFF PASS ddbp_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: bench_view_cycles=1042 synth_cells=20756 die_area_um2=8287.7 core_area_um2=8089 cell_area_um2=3390.9
            wire_length_um=1.061e+05 power_mw=48.538 period_ns=1.111 setup_slack_ns=0.037548 hold_slack_ns=0.00611
            timed_endpoints=14154 exceptions=4 excepted_endpoints=0

   SIGNOFF PASS ddbp: 31 passed; not applicable: frozen, antenna, rebuilt
   figures: bench_view_cycles=1042 synth_cells=10318 die_area_um2=1.2745e+05 core_area_um2=1.2662e+05 cell_area_um2=1989.8
            wire_length_um=3.3658e+05 power_mw=394.09 period_ns=1.111 setup_slack_ns=0 hold_slack_ns=0.012016
            timed_endpoints=11012 exceptions=4 excepted_endpoints=0

   SIGNOFF PASS ddbp_metal: 32 passed; not applicable: antenna, rebuilt
   figures: bench_view_cycles=1042 synth_cells=10346 die_area_um2=1.2745e+05 core_area_um2=1.2662e+05 cell_area_um2=1989.8
            wire_length_um=3.3674e+05 power_mw=394.09 period_ns=1.111 setup_slack_ns=0 hold_slack_ns=0.012016
            timed_endpoints=11014 exceptions=4 excepted_endpoints=0

All three runs had ``--release``: nothing was open, and ``record`` passed on
all 15 items at each level against runs/signoff.csv as committed, each
figure equal to the recorded one. ``faults`` caught the planted open SRAM
read gate at each level (``read port clocked with its enable low`` in tile
0, lane 0, bank 0). ``levels`` of both tops found the tile's run of the
same GDS, and ``goals`` passed at the top and the metal top: 394.09 mW
against 425 mW, 1,042 cycles a view against 1,100, the die at its limit of
127,450 um2; the tile's 48.54 mW against 52 mW.

Databases
---------

Every final database equals its first build's byte for byte, as
``sha1sum`` gave them on this run's build folder:

.. code-block:: text

   feb054f6863d8981dfcebc19e4cea70617153d71  build/ddbp_tile/results/asap7/ddbp_tile/base/6_final.odb
   5675bcb1649c2f0f7ce3479b3574773e5b4593de  build/ddbp/results/asap7/ddbp/eco/6_final.odb
   319828a46ad40e89b78633891eb66c043e4b9dac  build/ddbp/results/asap7/ddbp/metal/6_final.odb

The first two are those of runs/release-1.2.rst, which the base check
(``build/metal/base.txt``) compared before the patch was applied:

.. code-block:: text

   build/ddbp_tile/results/asap7/ddbp_tile/base/6_final.odb: OK
   build/ddbp/results/asap7/ddbp/eco/6_final.odb: OK

The metal change's intermediate databases equal the first build's too:
``edit.odb`` a2194b3 and ``route.odb`` 319828a. The hash column of the
flow's stage table gave the first build's values at all 15 stages from
synthesis to fill at both levels (the closing ECO and the metal stage
write no such table; their databases are compared above). The metal
top's GDS has the first build's size (58,450,030 bytes), and its 230
records that differ are all the date fields of the library
and structure headers (a record-by-record comparison of the two files).
``eco/ddbp_metal_cones.tsv`` came out equal to the committed file.

The metal stage
---------------

As in the first build (flow/ddbp/metal.tcl, flow/lib/eco.tcl):

.. code-block:: text

   [INFO FLW-0962] revision bit 0 now 0 from spare_revision_0_low
   [INFO FLW-0962] revision bit 1 now 1 from spare_revision_1_high
   [INFO FLW-0963] 17 spares and 2 pins connected, 2 revision bits moved; 35 nets to route again (17 wires removed): ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0985] 35 nets routed, 14414 kept their wires and 9 of those were changed by the router, 0 violations
   [INFO FLW-0981] ddbp func at slow: setup 0.0 ps, hold 28.9 ps, slew 41.8 ps and capacitance 11.92 fF from their limits
   [INFO FLW-0981] ddbp func at fast: setup 121.1 ps, hold 12.0 ps, slew 40.0 ps and capacitance 10.58 fF from their limits

The detailed route took 27 min 58 s on 8 threads, and the whole
``ddbp-metal`` step, with extraction, the final report and the GDS, 36
min.

Sign-off of the metal top
-------------------------

From the report of ``signoff run signoff/ddbp_metal.toml --release``
(build/signoff/ddbp_metal/report.json):

.. code-block:: text

   frozen      base_layers, pins, pin_order, outline, clock_tree, layer/M8, layer/M9: 0 changes each
   equiv       1908 of 1908 registers' next states proved equal to the synthesised netlist
   rtl         2225 of 2225 registers' next states proved equal to the RTL
   slack       setup 0 ns at SS (func, the lockup latches borrow), +121.1 ps at FF; shift +4.31 ns at SS
               hold +28.9 ps at SS, +19.3 ps at TT, +12.0 ps at FF
   electrical  slew/func/SS: 0 pins over; worst place7961/A 0.2622 ns (at most 0.304)
               capacitance/func/SS: 0 pins over; worst _12908_/Y 11.12 fF (at most 23.04)
   clocks      slew/func/TT: 27.862 ps (at most 60); 0 of 1953 pins over
               port_skew/func/SS/clk: 0.026222 ns (at most 0.05555), mean 0.4727; 0 of 228 port registers over
               port_skew/func/SS/lite_clk: 0.0010094 ns (at most 0.1111), mean 0.4902; 0 of 66 port registers over
   ir          drop/VDD 0.74843 % (at most 1.4); drop/VSS 0.78814 % (at most 1.4)
   routing     0 violations, 0 shorts, 0 of 14484 signal nets open; drc ran 258 rules, passed
   goals       power_mw 394.09 (at most 425), bench_view_cycles 1042 (at most 1100)

The notes of that report that bear on what was judged: the slack check
timed the tile by its Liberty views, not flat (the flat timing below covers
both levels); ``drc`` ran the deck on 265 of the die's 1,325 windows, and
397,584 markers in 17 rules that stock blocks break too are not judged;
nets with a non-default rule were held to the LEF's spacing; ``equiv`` and
``rtl`` compared with ``scan_en`` = 0 and left the 32 ``scan_out`` outputs
out, which the scan shift checks below cover.

The own checks
--------------

Every own check ran on the metal database (the folders of ``metal_stages``
in the Makefile):

.. code-block:: text

   PASS SLVT share ddbp_tile (6_final): 7.29% of 25028 cells (SLVT 1824, LVT 5097, RVT 18107), limit 28%
   PASS SLVT share ddbp (6_final, tiles aside): 5.75% of 14272 cells (SLVT 821, LVT 5069, RVT 8382), limit 28%
   PASS SLVT share all levels (8 x ddbp_tile + ddbp): 7.19% of 214496 cells (SLVT 15413, LVT 45845, RVT 153238), limit 28%
   PASS IR sum VDD: 3.25 + 5.24 = 8.49 mV, 1.213% of 0.700 V, limit 2%
   PASS IR sum VSS: 2.60 + 5.52 = 8.12 mV, 1.160% of 0.700 V, limit 2%
   flat func slow: setup 0.0 ps at scan_lockup_28/D, hold 28.9 ps at u_drain.flight_last[2]$_DFF_P_/SI, unannotated 0 top 0 tile: PASS (247 s)
   flat func fast: setup 121.1 ps at scan_lockup_28/D, hold 6.7 ps at g_tile[0].u_tile/gen_lane[0].u_lane.u_rmw.data_value[27]$_DFF_P_/SI, unannotated 0 top 0 tile: PASS (239 s)
   flat shift slow: setup 4311.9 ps at scan_lockup_28/D, hold 28.9 ps at u_drain.flight_last[2]$_DFF_P_/SI, unannotated 0 top 0 tile: PASS (234 s)
   flat shift fast: setup 4565.6 ps at scan_lockup_28/D, hold 6.7 ps at g_tile[0].u_tile/gen_lane[0].u_lane.u_rmw.data_value[27]$_DFF_P_/SI, unannotated 0 top 0 tile: PASS (239 s)
   setup margin: registers 40.1 ps at u_drain.patch_tdata[26]$_DFFE_PP_/D from patch_tready
   setup margin: latches into tiles 439.5 ps at g_tile[7].u_tile/scan_in[0] from scan_lockup_28/Q
   PASS starting utilization ddbp_tile: 54.50% (2722.8 um2 of cells and 1685.4 um2 of macros in 8089.0 um2), limit 54% +/- 1
   PASS vertical channel g_tile[1].u_tile to g_tile[3].u_tile: 11.880 um, limit 12 um
   PASS horizontal channel g_tile[2].u_tile to g_tile[5].u_tile: 11.826 um, limit 12 um
   PASS banned cells ddbp_tile (6_final.odb): 0 instances of 0 cell names among 25028 standard cells
   PASS banned cells ddbp (6_final.odb): 0 instances of 0 cell names among 14272 standard cells
   ddbp placed: revision reads 0x01, 0x01 expected
   ddbp final: revision reads 0x02, 0x02 expected
   SPARES PASS ddbp_tile: 10 clusters, 260 cells, 0 revision bits
   SPARES PASS ddbp: 19 clusters, 510 cells, 8 revision bits, 17 spares used by eco/ddbp_metal.eco, revision 0x02
   PASS intake: registers in x 222 to 258 um, y 35 to 77 um; from (258, 77) 15 clusters within 100 um, 355 spare cells and 45 flops
   PASS regfile: registers in x 205 to 226 um, y 1 to 38 um; from (205, 1) 10 clusters within 100 um, 223 spare cells and 29 flops
   PASS geometry: registers in x 194 to 249 um, y 49 to 79 um; from (194, 49) 14 clusters within 100 um, 319 spare cells and 41 flops
   PASS sequencer: registers in x 220 to 238 um, y 20 to 72 um; from (220, 20) 13 clusters within 100 um, 295 spare cells and 38 flops
   PASS drain: registers in x 224 to 262 um, y 15 to 112 um; from (224, 15) 13 clusters within 100 um, 295 spare cells and 38 flops
   ddbp scan shift: 32 chains of 892 to 894 flops, tile chains 833 833 833 832, 8231 bits checked, 0 wrong
   FOUR STATE PASS
   PASS 310 pins on their planned edges, doc/pin_order.rst

(The other five channel lines, all at 11.826 or 11.880 um, are left out
here.) Every broken copy was caught: ``check-spares-broken``,
``check-spare-reach-broken``, ``check-four-state-broken``, both
``scan-shift-broken`` steps, ``check-macro-power-broken`` and
``metal-base-broken`` each passed by failing their planted input.

The spare reach of the regfile, geometry, sequencer, drain and intake units
is lower than in 1.2 (240, 336, 312, 312 and 360 cells), since the register
file's two clusters, from which the 17 spares were taken, lie within 100 um
of each of those units. The first build's record said that every unit but
the register file kept 1.2's reach; that line was wrong, and it is
corrected there, since this run's database is the first build's byte for
byte.

The tile's own checks ran beside its sign-off:
``check-macro-power``, ``sram-skew`` and ``check-macro-power-broken``
passed.

The M5 record
-------------

``make metal-record`` gave the same tables as the first build
(build/ddbp/metal: ``clocks_*.tsv``, ``nets_*.tsv`` equal byte for byte, and
``wires.txt`` equal in every figure), so the tables of
runs/release-1.3-build.rst, Wires and clocks, stand for this run:

.. code-block:: text

   49 nets rerouted: 37 of the 37 nets that the change edited, and 12 others
   edited nets: layer, wire removed and added (um; vias as counts)
     M2  47.33   62.74
     M3  98.34  140.66
     M4  10.31   62.95
     M5   0.00   44.71
     M6   0.00    7.98
     vias 261   450
   other nets: layer, wire removed and added (um; vias as counts)
     M2   6.72    6.20
     M3   7.11    7.14
     M4   5.23    6.76
     M5   0.00    0.36
     vias  34    40
   clock nets among the others: 4: clknet_0_clk, clknet_0_lite_clk, clknet_1_0_1_clk, lite_clk

M7, M8 and M9 carry no changed wire. The clock arrival at the eight tile
clock pins is 251.5 to 299.4 ps at SS and 154.3 to 199.0 ps at FF before
and after the change, and the means at the port registers moved by 0.2 ps
at most (build/ddbp/metal/clocks_start_*.tsv against clocks_metal_*.tsv).

The patch's longest hop (review row S4) is ``header_enable_n``, from the
OR2x2 ``spare_regfile_1_08`` to ``_18199_``: 22.4 um between the cells and
31.2 ps of slew at SS (build/ddbp/metal/nets_slow.tsv), so no strong driver
was needed.

Before and after
----------------

Both columns are release runs: 1.2 from runs/release-1.2.rst, 1.3 from this
run. The tile is 1.2's in both (SHA-1 feb054f).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 release
     - 1.3 release
   * - top setup at SS, func
     - 0.0 ps (latches borrow)
     - 0.0 ps (latches borrow)
   * - top setup margin on registers at SS (``make report-setup-margin``)
     - +40.8 ps
     - +40.1 ps
   * - top setup at FF, func; shift at SS
     - +121.0 ps; +4.31 ns
     - +121.1 ps; +4.31 ns
   * - top hold at SS, TT and FF
     - +28.8, +19.3 and +12.0 ps
     - +28.9, +19.3 and +12.0 ps
   * - top worst slew and load at SS
     - 262.2 ps of 304, 11.1 fF
     - 262.2 ps of 304, 11.1 fF
   * - top clock slew at TT
     - 27.9 ps of 60
     - 27.9 ps of 60
   * - top port skew at SS (clk)
     - 26.2 ps of 55.6
     - 26.2 ps of 55.6
   * - block power on the workload at TT
     - 394.09 mW
     - 394.09 mW
   * - top IR drop, VDD and VSS
     - 0.748% and 0.788%
     - 0.748% and 0.788%
   * - IR sum, VDD and VSS
     - 1.213% and 1.160%
     - 1.213% and 1.160%
   * - flat hold at FF, func and shift
     - +6.7 ps
     - +6.7 ps
   * - top synthesised cells
     - 10,318
     - 10,346 (the patched copy)
   * - top placed cells (without the pool)
     - 14,272 (13,762)
     - 14,272 (13,762)
   * - top cell area
     - 1,989.8 um2
     - 1,989.8 um2
   * - top wire length
     - 336,581 um
     - 336,741 um
   * - top signal nets, timed endpoints
     - 14,468, 11,012
     - 14,484, 11,014
   * - ``frozen`` against 1.2's top
     - (not applicable)
     - 0 changes in base layers, pins, pin order, outline, clock tree, M8
       and M9
   * - SLVT share, all levels
     - 7.19% of 214,496 cells
     - 7.19% of 214,496 cells
   * - spare cells left at the top
     - 494 and 16 revision cells
     - 439 and 56 of them flops (17 used, and two revision ties moved)
   * - ``ID``
     - 0x0DDB0001
     - 0x0DDB0002 (``check-spares``: revision 0x02)
   * - ``CTRL`` bits
     - ``ENABLE``
     - ``ENABLE``, ``HALT``
   * - wall time of ``make release``
     - 3 h 57 min
     - 4 h 44 min (1.2's levels built again, and the metal change)
   * - make's exit status
     - not kept
     - 0

The top has 16 more signal nets than 1.2's: the edit created 18 (the 16
nets of the new gates, ``halt_next`` and ``header_enable_n`` among them,
and the revision nets of bit 0 low and bit 1 high) and removed two (bit 0
high and bit 1 low), by a comparison of the net names of the two final
databases. It has two more timed endpoints: one is the D pin of
``HALT``'s flop, which 1.2 tied low. The other was looked up afterwards, in
one OpenSTA session a database (func at SS, the sign-off constraints, each
final database with its own SPEF, one path to each endpoint from
``find_timing_paths``). Those lists hold 5,506 endpoints on 1.2's top and
5,507 on the metal top, and differ only in ``spare_regfile_0_21/D``, the D
pin of ``HALT``'s flop. The sign-off figures are exactly twice these
(11,012 and 11,014), so the second new endpoint of its count is that same
pin counted again, and no other pin became timed. How the check counts is
not read.

After the run
-------------

* ``make handoff`` ran inside the release (169 s) and wrote 1.3's views to
  ``build/handoff``: for each level the database, GDS, LEF, netlist,
  Liberty and SPEF for each corner, and the func and shift SDCs. It ran no
  flow stage again; the hand-off databases are the sign-off's (SHA-1
  feb054f for the tile, 319828a for the top).
* ``make pin-order`` read the hand-off LEF: ``PASS 310 pins on their
  planned edges``, and doc/pin_order.rst came out unchanged (``git status``
  of the release clone was clean after the run).
* runs/signoff.csv was not written again: every figure of this run equals
  the recorded one.
* The committed pictures are from the first build, whose final databases
  this run's equal; ``make doc-images`` was not run again.
* Not run: ``make handoff-1.2`` in this clone (1.2's views stay buildable
  by it, and were written by 1.2's release run).

Release 1.3 is made by this run.

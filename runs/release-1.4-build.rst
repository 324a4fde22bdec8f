Release 1.4: first full build of the 1 GHz grade
=================================================

The grade's first full build is ``make signoff`` (``signoff-1g``) from a
clean clone, with ``build/`` a link to an empty folder under /var/cache:
the kit update, both levels ``ddbp_tile_1g`` and ``ddbp_1g`` from synthesis
of 1.3's patched copy to GDS, the top's closing ECO, ``signoff run
--record`` at both levels, every own check on the grade's databases, the
grade's hand-off views and its pin order. It writes the figures of
runs/signoff.csv that the release run must meet.

The run
-------

* Clone of commit 06b1b95, started at 21:53:50 on 2026-12-27 with 15 cores
  and no other run beside it at first. The trial runs of the grade's top
  (runs/grade-trial-placement.rst) ran beside it in the main checkout.
* The clone was brought forward three times while it ran, each time before
  the stage that reads the change: to 91ba469 (the top's own port budgets
  with the test inputs on the shift clock) and e690367 (the lower arms'
  strips inside the slot) before the top's synthesis and placement, and to
  4b1d004 and e0c1ec9 (the lock on the patched copy, and the SRAM power
  check's period) before the tile's own checks were run again. The tile's
  flow ran from 06b1b95, and every one of these commits leaves its inputs as
  they were.
* The two lanes after the tile's flow both asked for the patched copy at
  the same moment (``signoff-ddbp_tile_1g`` runs ``make metal-source``, and
  ``ddbp_1g-finish`` has it as a prerequisite), and both failed at once::

     cp: cannot create regular file 'build/metal/source.new/rtl/ddbp_prefetch.sv': File exists
     FAIL signoff-ddbp_tile_1g 0 s
     FAIL check-macro-power 1 s
     FAIL sram-skew 1 s
     FAIL ddbp_1g-finish 0 s

  The top's lane went on with ``ddbp_1g-eco``, which built the top from
  synthesis. The tile's lane was run again by hand in the clone beside it,
  with the settings of ``grade_stages``, after the copy was put under a lock
  (``make grade-source``). Its SRAM power check then failed on all six
  macros, since it took 1.3's period, and ran a third time with the grade's
  (``MACRO_POWER_PERIOD``)::

     PASS signoff-ddbp_tile_1g 1285 s
     PASS sram-skew 74 s
     PASS check-macro-power 0 s
     PASS check-macro-power-broken 308 s

* So this build is not one uninterrupted run. Its databases are the flow's
  from synthesis on in one folder, and the release run will rebuild them in
  one ``make release``.

The tile
--------

.. code-block:: text

   SIGNOFF PASS ddbp_tile_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_view_cycles=1042 synth_cells=20756 die_area_um2=8287.7 core_area_um2=8089 cell_area_um2=3415.2
            wire_length_um=1.0641e+05 power_mw=54.044 period_ns=1 setup_slack_ns=0.030362 hold_slack_ns=0.006486
            timed_endpoints=14154 exceptions=4 excepted_endpoints=0

   slack     setup/func/SS +30.4 ps, contribution[2] to u_accumulate.open_sum[28]; hold/func/FF +6.5 ps,
             u_rmw.read_value[27] to u_rmw.data_value[27]; shift +9.03 ns
   clocks    slew/func/TT 25.1 ps (at most 60); port_skew/func/SS 24.8 ps (at most 50), 0 of 261 port registers over
   electrical slew/func/SS 0 pins over, worst 264.7 ps (at most 320)
   ir        drop/VDD 0.436 % (at most 0.6), drop/VSS 0.414 %
   power     54.04 mW on the workload at TT (goal 57.5)
   mutants   26 of 30 (86.7 %), 20 of 20 in control logic

The tile's repair kept 15% of the slew limit and 15 ps of setup in hand
(commit 06b1b95), after the first routed tile had met setup by 1.8 ps and
left one net at 333 ps of slew. Its tree read +15.2 ps of setup and +9.9 ps
of hold in the flow. The mutants check left one more survivor than 1.3's
tile (``ddbp_stepper.sv:30``, bit 7 of the constant in ``rounded =
16'hffff``); the other three are 1.3's (6, 8 and 29). The tile's RTL is
1.3's, read from the patched copy, and why the draw differs was not looked
into. The locked bench cannot change, so the survivor stays listed.

The tile's own checks: ``make sram-skew`` passed at both corners (12 clock
pins, each with a register path; +22 to +65 ps into the SRAMs and -15 to
+32 ps out at FF), and ``make check-macro-power`` held every SRAM within
0.004 mW of its share at 1.0 ns, with its broken copy failing on exactly the
two planted macros.

The top
-------

The top was synthesized from the patched copy with the three arm copies
kept (10,888 cells, against 10,346 for 1.3's metal top), placed with each
arm's registers moved into its channel at the slot (run top1g cts 2 of the
trial record), given its tree, routed, and repaired by its closing ECO on
the final database (``ddbp_1g-eco``, 7,179 s with the top's flow). At
placement (``make ddbp_1g-unit-paths`` on its 3_place.odb) it read WNS
+32.7 ps at SS, and the flights from each arm's 156 registers to the tiles
were 320.7 ps (upper), 291.6 ps (lower left) and 394.4 ps (lower right),
against 600 ps. The ECO's tool lines:

.. code-block:: text

   [INFO FLW-0981] ddbp before design repair, 0 cells swapped at slow: setup 0.0 ps, hold -18.7 ps, slew -3.2 ps and capacitance 13.65 fF from their limits
   [INFO FLW-0981] ddbp before hold repair at fast: setup 56.2 ps, hold -3.5 ps, slew 26.1 ps and capacitance 13.02 fF from their limits
   [INFO FLW-0985] 489 nets routed, 14422 kept their wires and 33 of those were changed by the router, 0 violations
   [INFO FLW-0981] ddbp func at slow: setup 0.0 ps, hold 5.4 ps, slew 27.6 ps and capacitance 13.65 fF from their limits
   [INFO FLW-0981] ddbp func at fast: setup 58.6 ps, hold 11.1 ps, slew 23.8 ps and capacitance 13.02 fF from their limits

.. code-block:: text

   SIGNOFF PASS ddbp_1g: 30 passed; not applicable: frozen, antenna, rebuilt, record
   figures: bench_view_cycles=1042 synth_cells=10888 die_area_um2=1.2745e+05 core_area_um2=1.2662e+05 cell_area_um2=2092
            wire_length_um=3.4656e+05 power_mw=439.62 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.005353
            timed_endpoints=12264 exceptions=4 excepted_endpoints=0

   slack     setup/func/SS 0 ps (the lockup latches borrow), +58.6 ps at FF; shift +4.30 ns
             hold +5.4 ps at SS (scan_in[27] to u_axil.s_axil_bvalid, SI), +10.2 ps at TT, +11.1 ps at FF
   clocks    slew/func/TT 30.1 ps (at most 60), 0 of 2266 pins over
             port_skew/func/SS/clk 38.2 ps (at most 50), 0 of 227 port registers over; lite_clk 2.0 ps (at most 100)
   electrical slew/func/SS 0 pins over, worst 276.4 ps at clkbuf_leaf_72_clk/A (at most 304)
   ir        drop/VDD 1.389 % (at most 1.4), drop/VSS 1.275 %
   power     439.6 mW on the workload at TT (goal 470); the top's own cells 7.26 mW
   equiv     2216 of 2216 registers' next states proved equal to the synthesised netlist
   mutants   28 of 30, 20 of 20 in control logic; coverage 99.705 % of lines, 98.333 % of branches
   levels    the tile's run of the same GDS passed

``levels`` found the tile's run, which this build made by hand after the
lane failure, on the same GDS. The equivalence checks see 2,216 registers
(1.3's metal top: 1,908), 308 more, where the arm copies add 312; the
difference of four was not looked up.

The top's IR drop on VDD is 1.389% of its 1.4% share, with the tiles each at
6.7 mW a SRAM; the worst point is a clock leaf buffer at the slot's bottom
edge (223.5, 1.9 um), under the lower arms' strips.

Own checks
----------

All of the grade's own checks ran on its final databases and passed, and
every broken copy was caught, but for ``pin-order-1g``: its first form
compared the whole generated file with doc/pin_order.rst, and the header
names the LEF it was written from. It now compares the pin table, and run
again on this build's hand-off views it gave 310 of 310 rows equal (commit
3f6b016). ``make handoff-1g`` wrote both levels' views
into build/handoff_1g in 159 s.

.. code-block:: text

   PASS SLVT share ddbp_tile (6_final): 8.73% of 25230 cells (SLVT 2203, LVT 5208, RVT 17819), limit 28%
   PASS SLVT share ddbp (6_final, tiles aside): 5.01% of 14754 cells (SLVT 739, LVT 5526, RVT 8489), limit 28%
   PASS SLVT share all levels (8 x ddbp_tile + ddbp): 8.48% of 216594 cells (SLVT 18363, LVT 47190, RVT 151041), limit 28%
   PASS starting utilization ddbp_tile: 54.50% (2722.8 um2 of cells and 1685.4 um2 of macros in 8089.0 um2), limit 54% +/- 1
   PASS vertical channel g_tile[1].u_tile to g_tile[3].u_tile: 11.880 um, limit 12 um
   PASS horizontal channel g_tile[2].u_tile to g_tile[5].u_tile: 11.826 um, limit 12 um
   PASS banned cells ddbp_tile (6_final.odb): 0 instances of 0 cell names among 25230 standard cells
   PASS banned cells ddbp (6_final.odb): 0 instances of 0 cell names among 14754 standard cells
   ddbp placed: revision reads 0x02, 0x02 expected
   ddbp final: revision reads 0x02, 0x02 expected
   SPARES PASS ddbp_tile: 10 clusters, 260 cells, 0 revision bits
   SPARES PASS ddbp: 19 clusters, 510 cells, 8 revision bits, revision 0x02
   PASS drain: registers in x 227 to 261 um, y 15 to 113 um; from (261, 113) 10 clusters within 100 um, 240 spare cells and 30 flops
   ddbp scan shift: 32 chains of 901 to 903 flops, tile chains 833 833 833 832, 8206 bits checked, 0 wrong
   FOUR STATE PASS
   PASS IR sum VDD: 3.05 + 9.73 = 12.78 mV, 1.825% of 0.700 V, limit 2%
   PASS IR sum VSS: 2.90 + 8.93 = 11.83 mV, 1.690% of 0.700 V, limit 2%
   flat func slow: setup 0.0 ps at scan_lockup_28/D, hold 5.4 ps at u_axil.s_axil_bvalid$_DFF_P_/SI: PASS
   flat func fast: setup 58.6 ps at scan_lockup_28/D, hold 6.5 ps at g_tile[6].u_tile/gen_lane[0].u_lane.u_rmw.data_value[27]$_DFF_P_/D: PASS
   setup margin: registers 27.0 ps at u_drain.pending[1]$_SDFF_PN0_/D from patch_tready
   setup margin: latches into tiles 293.5 ps at g_tile[7].u_tile/scan_in[0] from scan_lockup_28/Q

(Four of the eight channel lines and the other four spare reach lines are
left out here; the least reach is 240 spare cells and 30 flops, at the
intake, the register file and the drain.) The spare check reads revision
0x02 on the synthesized, placed and final tops and no record (review row
G4), and the metal change's base and record checks are not in the grade's
list. The four-state bench drives its clock at 1.111 ns; it simulates
without delays, so the period does not enter.

Before and after
----------------

The 1.3 column is its release run (runs/release-1.3.rst), whose tile is
1.2's.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 release, 900 MHz
     - 1.4 first build, 1 GHz
   * - tile setup at SS; hold at FF
     - +37.5 ps; +6.1 ps
     - +30.4 ps; +6.5 ps
   * - top setup at SS: on registers (``make report-setup-margin``); at FF
     - +40.1 ps; +121.1 ps
     - +27.0 ps; +58.6 ps
   * - top hold at SS, TT and FF
     - +28.9, +19.3 and +12.0 ps
     - +5.4, +10.2 and +11.1 ps
   * - flat hold at FF
     - +6.7 ps
     - +6.5 ps
   * - top clock slew at TT; port skew at SS
     - 27.9 ps; 26.2 ps of 55.6
     - 30.1 ps; 38.2 ps of 50
   * - power a tile; block
     - 48.54 mW; 394.09 mW
     - 54.04 mW; 439.62 mW
   * - IR drop tile; top; sum (VDD)
     - 0.464%; 0.748%; 1.213%
     - 0.436%; 1.389%; 1.825%
   * - cells: tile (without pool); top (without pool); all levels
     - 25,028 (24,768); 14,272 (13,762); 214,496
     - 25,230 (24,970); 14,754 (14,244); 216,594
   * - SLVT share: tile, top, all
     - 7.29%, 5.75%, 7.19%
     - 8.73%, 5.01%, 8.48%
   * - arm copy registers at the top
     - 156 (merged)
     - 468, 156 an arm in its own channel
   * - top registers proved by ``equiv``
     - 1,908
     - 2,216

The top's IR drop rose most: the grade's tiles draw 6.7 mW a SRAM against
6 mW and their logic runs 11% faster, and the top's own drop is taken with
every tile's current. It stays under its 1.4% share by 0.011 points.

The run ended at 01:55:51 with ``19 passed, 1 failed`` in the top's step
(the pin order) and make's exit status 2, after 4 h 2 min; the tile's lane
had been run by hand, as above.

Pictures
--------

``make doc-images-1g`` on this build (doc/images):

.. image:: ../doc/images/ddbp_1g_route.png
   :width: 600
   :alt: the grade's routed top after its closing ECO

.. image:: ../doc/images/ddbp_tile_1g_route.png
   :width: 300
   :alt: the grade's routed tile

The placed pictures are doc/images/ddbp_1g_place.png (the top's cells over
the tile outlines) and doc/images/ddbp_tile_1g_place.png.

Not done here
-------------

* The release run of 1.4, which must rebuild these databases in one
  ``make release`` on a clean checkout, in a later session.
* SHA-1 of the final databases, for the release run to compare: they are
  in the build folder of this run and are written down by the release
  record.

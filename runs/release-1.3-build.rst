Release 1.3: first build of the metal change
============================================

Release 1.3 adds ``CTRL.HALT`` and makes the revision 0x02 with spares and
routing alone, on the final top of release 1.2 (doc/spec.rst, Metal change
of release 1.3). This record covers the first build of the change, made in
the build folder of 1.2's first build, whose final databases equal those of
1.2's release run. The release run (one ``make release`` from a clean
checkout) is not part of it.

Patches and function
--------------------

The RTL patch (eco/halt_rtl.patch) adds the flop, the header hold and the
read of ``CTRL[2]``, and moves the revision to 0x02. The test patch
(eco/halt_tb.patch) was written from the interface note by another author.
On the patched copy the bench passed all twelve runs in 7.3 s of simulation
(``signoff run signoff/ddbp_metal.toml --only bench``), and it failed as
planned in two other pairings:

.. code-block:: text

   patched bench on 1.2's RTL, 6 of 15 items failing, among them
   fail run/test=axil: BENCH FAIL at edge 29: RDATA of 000 is 0ddb0001, expected 0ddb0002
   fail run/test=random,seed=4: BENCH FAIL at edge 1494: a header moved while CTRL.HALT held headers back (ERROR 1100)

   1.2's bench with only the ID changed, on the patched RTL
   fail run/test=axil: BENCH FAIL at edge 273: RDATA of 008 is 00000004, expected 00000000

The second stops at the bench's own comparison of that read, four edges
before the named check; with ``+keep_going`` the named check gives ``CTRL
after ENABLE cleared: read 00000004 at 008, expected 00000000``. Mutants
caught 28 of 30, and 20 of 20 in control logic. Every mutant that fell in
the changed files was caught, and the two survivors are those of 1.2 (top
2 and 28, runs/mutant-survivors.rst).

The first version of the test patch left the ``random`` runs with 12 and
11 views (seeds 3 and 4) where 1.2's bench applied 16, because its HALT
spells hold queued beats that a random core reset then flushes. After this
build's sign-off the runs were lengthened from 24 to 36 traffic items,
which gives 21 and 20 views. The bench, coverage and mutants passed on that
patch (``--only bench,coverage,mutants`` on a scratch copy of the
configuration: 15 of 15 items, 99.705% of lines and 98.333% of branches, 28
of 30 and 20 of 20 mutants), and the twelve runs took 7.3 s. The sign-off
run below used the first version. An ERROR clear inside the random runs was
not added: the bench's model sets ``FIRST_OPEN`` up to 982 cycles before
the RTL, which sets it when the sequencer takes the item, so it cannot
predict the outcome of a clear exactly.

The patched copy went through the top's own synthesis in 40 s: 10,354
cells against 10,326 for 1.2's RTL. ``make metal-cones`` found five
registers whose next state differs (eco/ddbp_metal_cones.tsv): read data
bits 0 and 1 (the revision), bit 2 (``HALT``), ``view_tready``, and the new
``u_axil.halt`` with a cone of 14 cells. Every other register of the 1,872
was proved equal by z3, three of them paired by their next state because
synthesis names them by number.

The edit
--------

The base check found both final databases equal to 1.2's release record:

.. code-block:: text

   build/ddbp_tile/results/asap7/ddbp_tile/base/6_final.odb: OK
   build/ddbp/results/asap7/ddbp/eco/6_final.odb: OK

A copy of the top with one byte changed failed it (``make
metal-base-broken``). The record eco/ddbp_metal.eco was written by hand from
the netlist of 1.2's top. The register file already decodes the ``CTRL``
write (net ``_05243_``) and the read word's bits, so the change needed 16
gates and a flop, all in the two register file clusters, and no hop is
longer than 25 um. The enable reaches the intake through an inverter
(``_18199_``) 20 um from the register file's second cluster, and the header
hold goes in front of it. The edit session took 10 s:

.. code-block:: text

   [INFO FLW-0962] revision bit 0 now 0 from spare_revision_0_low
   [INFO FLW-0962] revision bit 1 now 1 from spare_revision_1_high
   [INFO FLW-0963] 17 spares and 2 pins connected, 2 revision bits moved; 35 nets to route again (17 wires removed): ...

Before routing, the next state of every register of the edited database
was compared by the same z3 script with the synthesized patched copy: equal
for all, with ``u_axil.halt`` paired to ``spare_regfile_0_21``.

Routing
-------

The first detailed route ran on 4 threads and ended after 47 minutes with
no violation, but its session stopped before writing the database, because
flow/lib/eco.tcl was edited while the session still read it (``invalid
command name "ull_clock_expanded"``). It ran again on 8 threads, which the
variant now pins, in 26 min 24 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0985] 35 nets routed, 14414 kept their wires and 9 of those were changed by the router, 0 violations

The router's first pass covers the whole top however few nets change: 23
minutes of the first run's 47 went to it. No violation was left, so the
second routing step only wrote the result, and no filler was placed.

The edit and the 8-thread route were run a second time into another folder
afterwards, from the same inputs: both databases came out byte for byte
equal to the first (SHA-1 a2194b3 of ``edit.odb``, 319828a of
``route.odb``), and the router logged the same counts in every pass. The
final database, ``metal/6_final.odb``, equals ``route.odb`` byte for byte
(SHA-1 319828a), since no violation was left to route again and no fill
was placed.

Timing of the routed change at each corner (flow/lib/eco.tcl, CHECK), and
the same check on 1.2's top:

.. list-table::
   :header-rows: 1

   * - func
     - 1.2 top
     - metal change
   * - setup at SS
     - 0.0 ps (latch borrowing)
     - 0.0 ps (latch borrowing)
   * - hold at SS
     - +28.8 ps
     - +28.9 ps
   * - setup at FF
     - +121.0 ps
     - +121.1 ps
   * - hold at FF
     - +12.0 ps
     - +12.0 ps
   * - slew and capacitance slack at SS
     - 41.8 ps, 11.92 fF
     - 41.8 ps, 11.92 fF

On the edited nets (``make metal-record``, build/ddbp/metal/nets_*.tsv):

* The longest hop is ``header_enable_n``, from the OR2x2 ``spare_regfile_1_08``
  to ``_18199_``, 22.4 um between the cells, with 31.2 ps of slew at SS.
* The worst slew on any edited net is 209.0 ps at SS on ``_05724_``
  (``read_address_full``, 16 loads, one of them a spare's), within 304 ps.
* ``HALT``'s D pin has +609.8 ps of setup at SS and +38.9 ps of hold at FF,
  and ``s_axil_rdata[2]`` +641.8 ps and +58.2 ps.

Wires and clocks
----------------

``flow/lib/wire_diff.py`` compared every net's wiring with 1.2's top:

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

.. image:: ../doc/images/ddbp_metal.png
   :width: 450
   :alt: the register file's corner of the top, 26 by 44 um, with the cells in grey, the nets that the change routed again in green and its spares highlighted in the two register file clusters

The picture (``make metal-picture``) shows the register file's corner with
the cells only, the 35 nets of the change in green and the spares of
``spare_regfile_0`` (lower left) and ``spare_regfile_1`` highlighted; the
line that runs up to the top edge is ``header_enable_n`` on its way to the
intake's enable inverter.

So the router moved 12 nets that the change did not touch, four of them
clock nets, among them the root of the core clock. M7, M8 and M9 carry no
changed wire. The clock arrivals moved by 0.2 ps at most:

.. list-table::
   :header-rows: 1

   * - latest clock rise
     - SS, 1.2
     - SS, metal
     - FF, 1.2
     - FF, metal
   * - tile clock pins, earliest and latest of eight
     - 251.5 to 299.4 ps
     - 251.5 to 299.4 ps
     - 154.3 to 199.0 ps
     - 154.3 to 199.0 ps
   * - view input registers, mean (65)
     - 520.3 ps
     - 520.2 ps
     - 335.3 ps
     - 335.3 ps
   * - ``view_tready``
     - 509.1 ps
     - 509.0 ps
     - 323.6 ps
     - 323.6 ps
   * - patch output registers, mean (66)
     - 499.5 ps
     - 499.5 ps
     - 317.1 ps
     - 317.1 ps
   * - AXI4-Lite input and output registers, mean (25 and 37)
     - 525.3 and 524.8 ps
     - 525.1 and 524.7 ps
     - 320.2 and 319.7 ps
     - 320.2 and 319.7 ps

Only ``g_tile[4].u_tile/clk`` moved among the tile pins, by 0.1 ps.

Sign-off
--------

``make signoff-ddbp_metal`` with ``--record`` (6 cores, 64 min 30 s, with
the run record's sessions and the own checks beside it):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 502 s
   PASS  equiv        6 of 6 items passed, 508 s
   PASS  bench        15 of 15 items passed, 510 s
   PASS  drc          3 of 3 items passed, 3710 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddbp_metal: 31 passed; not applicable: antenna, rebuilt, record
   figures: bench_view_cycles=1042 synth_cells=10346 ... cell_area_um2=1989.8 wire_length_um=3.3674e+05
            power_mw=394.09 period_ns=1.111 setup_slack_ns=0 hold_slack_ns=0.012016 timed_endpoints=11014

``frozen`` found 0 changes in each of its seven items: base layers (every
cell and filler in its place), pins, pin order, outline, clock tree, and the
wires of M8 and M9. ``equiv`` matched the spare flop that holds ``HALT``
with ``u_axil.halt`` of the resynthesized copy, and ``rtl`` with the
patched RTL, without a setting. ``levels`` read the tile's run of 1.2's
first build, whose GDS the top holds. ``antenna`` has no rules in the kit.

.. list-table::
   :header-rows: 1

   * - top
     - 1.2 first build
     - 1.3 first build
   * - setup at SS, func
     - 0.0 ps (latches borrow)
     - 0.0 ps (latches borrow)
   * - hold at SS and FF
     - +28.8 and +12.0 ps
     - +28.9 and +12.0 ps
   * - setup at FF, func; shift at SS
     - +121.0 ps; +4.31 ns
     - +121.1 ps; +4.31 ns
   * - worst slew and load
     - 262.2 ps, 11.1 fF
     - 262.2 ps, 11.1 fF
   * - clock slew at TT, port skew at SS
     - 27.9 ps, 26.2 ps
     - 27.9 ps, 26.2 ps
   * - power on the workload at TT
     - 394.09 mW
     - 394.09 mW
   * - IR drop, VDD and VSS
     - 0.748% and 0.788%
     - 0.748% and 0.788%
   * - wire length, vias
     - 336,581 um, 151,846
     - 336,741 um, 152,041
   * - cells placed (without the pool)
     - 14,272 (13,762)
     - 14,272 (13,762)
   * - timed endpoints
     - 11,012
     - 11,014
   * - coverage, lines and branches
     - 99.70% and 98.31%
     - 99.70% and 98.33%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

One of the two more timed endpoints is the D pin of ``HALT``'s flop,
which 1.2 tied low. The other, looked up after the release run, is the same
pin counted again (runs/release-1.3.rst, Before and after).

The same database was then judged once more with the release bars
(``make signoff-ddbp_metal SIGNOFF_MODE=--release SIGNOFF_CORES=4``, 86
min on 4 cores): ``PASS  record       15 of 15 items passed`` and
``SIGNOFF PASS ddbp_metal: 32 passed; not applicable: antenna, rebuilt``.

Own checks
----------

Every own check passed on the metal database, each run alone with the
metal change's folders (the variables of ``metal_stages`` in the Makefile):

.. code-block:: text

   PASS check-slvt 3 s
   PASS check-floorplan-targets 2 s
   PASS check-banned 5 s
   PASS check-spares 5 s
   PASS check-spares-broken 49 s
   PASS check-spare-reach 10 s
   PASS check-spare-reach-broken 9 s
   PASS check-four-state 84 s
   PASS check-four-state-broken 86 s
   PASS ddbp_tile-scan-shift 92 s
   PASS ddbp_tile-scan-shift-broken 91 s
   PASS ddbp-scan-shift 819 s
   PASS ddbp-scan-shift-broken 755 s
   PASS metal-base-broken 0 s
   PASS check-ir-sum 0 s
   PASS check-flat-timing 184 s
   PASS report-setup-margin 18 s

* ``check-spares``: ``ddbp final: revision reads 0x02, 0x02 expected`` and
  ``SPARES PASS ddbp: 19 clusters, 510 cells, 8 revision bits, 17 spares used
  by eco/ddbp_metal.eco, revision 0x02``, with the synthesised and placed
  top at 0x01. Its broken copies were all caught: a spare moved, a spare
  used outside the record, a revision tie removed and one moved away, and
  the three broken records.
* ``check-spare-reach`` on the pool that is left: ``PASS regfile: ... 10
  clusters within 100 um, 223 spare cells and 29 flops`` (240 and 30 in
  1.2). The other units lost reach too, since the two register file
  clusters lie within 100 um of them: intake 355 cells and 45 flops,
  geometry 319 and 41, sequencer 295 and 38, drain 295 and 38 (1.2: 360,
  336, 312 and 312 cells). An earlier version of this record said that
  they kept 1.2's figures; those given here are from the release run's
  check (runs/release-1.3.rst), whose database equals this build's byte for
  byte.
* Scan shift: ``32 chains of 892 to 894 flops, tile chains 833 833 833 832,
  8231 bits checked, 0 wrong``, the chains of 1.2 with ``HALT``'s flop in
  its chain.
* Flat timing: func setup 0.0 ps at SS (latch) and hold +6.7 ps at FF,
  shift hold +6.7 ps at FF, as in 1.2.
* IR sum: VDD 1.213%, VSS 1.160%. Setup margin: +40.1 ps on registers (1.2:
  +40.8 ps, the same path from ``patch_tready``) and +439.5 ps on the latch
  paths.
* SLVT: tile 7.29%, top 5.75%, all 7.19%, the same cells as 1.2.
* The tile's own checks (``check-macro-power``, ``sram-skew``) were not run
  again: the tile is 1.2's, with the same hash.

``make handoff`` then wrote 1.3's views into ``build/handoff`` (1.2's were
moved by hand to ``build/handoff/1.2``, where ``make handoff-1.2`` writes
them), and ``make pin-order`` read the new top LEF: ``PASS 310 pins on
their planned edges``, with doc/pin_order.rst unchanged.

Not run here
------------

* The release run, one ``make release`` from a clean checkout. Its order
  follows the times above: the tile (about 45 min) and 1.2's top with its
  closing ECO (about 2 h), then 1.2's top sign-off beside the metal change
  (about 40 min) and its sign-off (about 65 min), with the own checks and
  the record after 1.2's. That is about 5 h in all.
* ``make signoff`` as one command: its steps were run one by one here, in
  the build folder of 1.2's first build.
* The sign-off of 1.2's top and of the tile again: their databases are the
  ones judged in 1.2's first build and release run.

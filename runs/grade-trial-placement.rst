1 GHz grade: trial placement
============================

The first runs of release 1.4's grade took the tile and then the top through
placement at 1.0 ns on 1.3's floorplan, with scan flops, clock gates, the
spare pool, 5% OCV, 10% on the SRAMs and 30 ps of setup uncertainty in.
Clocks are ideal at placement. The figures by unit come from ``make
ddbp_tile_1g-unit-paths`` and ``make ddbp_1g-unit-paths``
(flow/lib/unit_paths.tcl), which time one stage's database at SS alone and
sort every endpoint of ``clk`` (and ``lite_clk`` at the top) into its unit.
All runs are from commits 6865836 to 5eff8d7, in a build folder that also
holds 1.3's first build.

Tile
----

The grade's tile synthesized to 20,762 cells and 4,373.9 um2. The netlist
equals 1.3's cell for cell, apart from the source attributes, although ABC
had the 1.0 ns target: the synthesis script of both grades maps the same
way. What differs is placement, which is timing-driven and repairs against
the 1.0 ns constraints.

Before: 1.3's placed tile, timed at 1.0 ns under the grade's flow
constraints (``UNIT_ODB`` pointing at 1.3's 3_place.odb)::

   unit paths: WNS -41.7 ps, TNS -1319.7 ps at SS over 7451 endpoints of clk
   unit stepper    worst   -21.4 ps at gen_lane[0].u_lane.u_stepper.later_start[61]$_DFFE_PP_/D, 81 of 1012 endpoints failing, TNS -607.0 ps
   unit merge      worst    -8.8 ps at gen_lane[1].u_lane.u_merge.voxel_last$_SDFFE_PP0P_/D, 1 of 332 endpoints failing, TNS -8.8 ps
   unit weight     worst   -41.7 ps at gen_lane[0].u_lane.u_weight.product_low[24]$_DFF_P_/D, 36 of 820 endpoints failing, TNS -609.8 ps
   unit accumulate worst    58.8 ps at gen_lane[0].u_lane.u_accumulate.open_sum[28]$_SDFF_PP0_/D, 0 of 296 endpoints failing, TNS 0.0 ps
   unit prefetch   worst   -16.3 ps at gen_lane[0].u_lane.u_prefetch.head[2]$_DFFE_PP_/D, 9 of 564 endpoints failing, TNS -94.1 ps
   unit ports      worst   198.3 ps at seq_done, 0 of 266 endpoints failing, TNS 0.0 ps

Run tile1g place 1, the grade's own placement::

   unit paths: WNS -10.2 ps, TNS -10.2 ps at SS over 7451 endpoints of clk
   unit stepper    worst    15.2 ps at gen_lane[1].u_lane.u_stepper.position[25]$_DFFE_PP_/D, 0 of 1012 endpoints failing, TNS 0.0 ps
   unit merge      worst    42.6 ps at gen_lane[0].u_lane.u_merge.voxel_last$_SDFFE_PP0P_/D, 0 of 332 endpoints failing, TNS 0.0 ps
   unit weight     worst   -10.2 ps at gen_lane[1].u_lane.u_weight.partial_high[22]$_DFF_P_/D, 1 of 820 endpoints failing, TNS -10.2 ps
   unit accumulate worst    49.5 ps at gen_lane[0].u_lane.u_accumulate.open_sum[28]$_SDFF_PP0_/D, 0 of 296 endpoints failing, TNS 0.0 ps
   unit ports      worst   207.7 ps at scan_out[0], 0 of 266 endpoints failing, TNS 0.0 ps

The one failing path starts at ``u_weight.sample_2[8]``, whose QN drives 14
loads, and its first gate is an INVx1 with 12 loads (108.8 ps). Timing
repair after the tree upsizes such a gate, so the placed WNS was taken as
within 5% of the period, and the tile went on to the tree and routing
unchanged. The twenty worst endpoints are weight products and partial sums
and, from +15.2 ps, stepper registers (``position``, ``later_step``,
``later_start``) launched from ``u_merge.detector_count[0]``: the merge's
advance enables the stepper, as the plan expected. No port path is near.

After the tree and repair (4_cts.odb, same report), and after routing
(6_final.odb with the flow's own extraction):

.. code-block:: text

   4_cts    unit paths: WNS -4.6 ps, TNS -17.5 ps at SS
            stepper -3.1 ps at u_stepper.later_step[36] (5 failing), weight -4.6 ps at u_weight.product_low[27] (4 failing)
   6_final  unit paths: WNS 1.8 ps, TNS 0.0 ps at SS
            stepper 1.8 ps at u_stepper.row[1], 4.4 ps at u_stepper.active, 5.2 ps at u_stepper.later_start[23],
            all from u_merge.detector_count[0]; weight 18.2 ps; prefetch 18.8 ps; ports 103.8 ps

The flow's own repair, which times both corners in one session, read +0.8 ps
of setup and +9.8 ps of hold after the tree. Detailed routing ended with 0
violations.

The routed tile was then judged by ``signoff run signoff/ddbp_tile_1g.toml
--only parasitics,slack,clocks,electrical`` (its own folder)::

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 23 pins over; worst _32699_/A 0.3334 ns (at most 0.32), _32700_/B 0.3333 ns (at most 0.32)
   PASS  slack        33 of 33 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=1 setup_slack_ns=0.001829 hold_slack_ns=0.006011

Every pin over the slew limit is a load of one net, ``net2900``: a BUFx24
that timing repair put behind a NAND2 drives 89 loads over a box of 8 by 35
um, and the extracted wire reads 333 ps at its far loads where repair, on
estimated wires, saw it within the limit. Setup is met by 1.8 ps and hold by
6.0 ps, which leaves no room for the difference between the flow's
extraction and sign-off's. The grade's tile configuration therefore keeps
15% of the slew limit and 15 ps of setup in hand during repair
(``SLEW_MARGIN``, ``SETUP_SLACK_MARGIN``, commit 06b1b95), and the grade's
first full build starts from that.

Top
---

The grade's top, synthesized from the patched copy with the arm copies kept
(flow/ddbp_1g/arms.tcl), has 10,896 cells against the 10,346 of 1.3's
patched copy, and its
netlist holds 156 registers for each of the three arms (468, against 156
merged in 1.3). It was placed against the views of the placed tile, so the
tiles' pins carry no clock-tree latency yet.

Run top1g place 1 left the arm registers where global placement put them:
WNS +51.5 ps, TNS 0, with the drain's ``patch_tdata`` registers from
``patch_tready`` at +59.4 ps as the worst register paths. The arms' registers
stood inside the top's slot. Run top1g place 2 moves each arm's registers
into its own channel after global placement (flow/ddbp_1g/arms_place.tcl),
before the chains are stitched: the upper arm in a 40 um strip of the upper
channel over the middle of the slot, the two lower arms in 40 um strips of
the lower channel just left and right of the slot.

.. code-block:: text

   unit paths: WNS 51.7 ps, TNS 0.0 ps at SS over 6132 endpoints of clk lite_clk
   unit drain      worst   315.0 ps   unit intake  214.5 ps   unit geometry 177.9 ps
   unit arms       worst   508.6 ps at arm_bc_data[1][44]$_DFF_P_/D
   unit ports      worst    51.7 ps at u_axil.read_word[8]$_DFFE_PP_/SI
   flights to the tile inputs at SS, limit 600.0 ps (60% of 1000.0 ps):
     upper        156 registers in x 199 to 230 um, y 121 to 132 um; flight 545.7 ps to g_tile[6].u_tile/geo_start[26]
     lower_left   156 registers in x 136 to 167 um, y 1 to 11 um; flight 506.3 ps to g_tile[4].u_tile/bc_data[36]
     lower_right  156 registers in x 262 to 294 um, y 1 to 11 um; flight 525.4 ps to g_tile[7].u_tile/geo_inv[23]

The worst flight into any tile is 545.7 ps in place 2 (tile 6, the far end
of the upper arm), against 542.6 ps (tile 7) in place 1, so the arms in
their channels cost about 3 ps at the far ends and keep 54 ps inside the
600 ps limit. The top's own cells
count 13,267 (1,905.1 um2) without taps and tiles: 10,916 in the slot, 1,354
in the lower channel and 997 in the upper one.

Test ports
----------

The same placed database, timed with ``scan_en`` and ``test_mode`` at the
core period with their 500 ps budget against ``clk`` (``make
ddbp_1g-unit-paths UNIT_TEST_PORTS_AT_CORE=500``), reads::

   unit paths: WNS -797.2 ps, TNS -132975.0 ps at SS over 8383 endpoints of clk lite_clk
   unit ports      worst  -797.2 ps at g_tile[7].u_tile/scan_en, 999 of 2657 endpoints failing, TNS -132975.0 ps
   -797.2 ps  ports  g_tile[7].u_tile/scan_en  from scan_en
   -770.4 ps  ports  g_tile[5].u_tile/scan_en  from scan_en
   -754.7 ps  ports  g_tile[6].u_tile/scan_en  from scan_en

This overstates what a flow that timed them at the core period would have
left, since neither level's repair buffered the two nets for speed here:
the tiles time them against the shift clock too, so each tile's view holds
its own slow scan enable tree to all 3,331 of its flops. Without the
test ports in ``clk`` the top's worst path is +51.7 ps, and the register
paths of every unit have more than 170 ps.

Top after the tree
------------------

The top went on to its tree against the views of the first routed tile.
Its first tree (run top1g cts 1, arms in strips beside the slot) stopped
in the clock hook: once the tree is built, OpenSTA cannot unset an input
delay with a reference pin, and the grade's constraints had set the test
inputs against ``clk`` first and then moved them to the shift clock. The
grade's top now has its own port budget file with both on the shift clock
from the start (commit 91ba469). Its global routing then needed 20 extra
rounds, with the overflow at x 140 to 180 and 260 to 300 um in the lower
channel, where the two lower arms' strips stood under the first tiles. The
strips moved inside the slot's width (commit e690367).

Run top1g cts 2 (arms in the slot's stretch of each channel) routed
globally after 13 extra rounds with no overflow, as 1.3's top did. Timed at
SS alone (``UNIT_STAGE=4_cts``), it missed by -12.6 ps::

   unit paths: WNS -12.6 ps, TNS -48.2 ps at SS over 6132 endpoints of clk lite_clk
   unit ports      worst   -12.6 ps at arm_bc_addr[1][3]$_DFF_P_/SI, 7 of 406 endpoints failing, TNS -48.2 ps
     -12.6 ps  ports      arm_bc_addr[1][3]$_DFF_P_/SI  from scan_in[24]
     -11.5 ps  ports      u_status.patches[19]$_SDFFE_PP0P_/D  from patch_tready
      -8.6 ps  ports      u_status.patches[18]$_SDFFE_PP0P_/D  from patch_tready
      -6.1 ps  ports      u_drain.buffer[6][47]$_DFFE_PP_/SI  from scan_in[31]
      -5.6 ps  ports      u_drain.patch_tdata[49]$_DFFE_PP_/D  from patch_tready

Two causes. ``scan_in[24]`` reaches its chain's first flop, 25 um from the
pin, through four buffers that go to the upper row and back: timing-driven
placement buffered the net toward tile 3's ``scan_in`` pin, which it fed
before the chains were stitched, and the stitching kept those buffers in
front of the new first flop. And ``patch_tready`` enables the status unit's
patch counter, which placement had put at the bottom of the slot, 110 um
from the patch pins, with the capture clock 84 ps before the mean arrival
that the budget counts from. After global routing and its repair the same
design read -0.0 ps at SS alone.

Attempt 2 (commit d70cc91, run top1g attempt 2) holds the arms' registers
and the patch edge's registers (the drain's output registers and the patch
counter, 130 flops) in their boxes during global placement, so the placer
puts their logic around them, and removes the buffers left on the scan_in
nets after stitching (36 of them):

.. list-table::
   :header-rows: 1

   * - figure, SS alone
     - top1g cts 2
     - attempt 2
   * - placed WNS
     - +32.5 ps
     - +80.1 ps
   * - flights into the tiles at placement (upper, lower left, lower right)
     - 545.7, 506.3, 525.4 ps (place 2)
     - 332.0, 255.7, 359.4 ps
   * - after the tree
     - -12.6 ps, 7 endpoints (scan_in and patch_tready)
     - -19.7 ps, 5 endpoints (``u_drain.patch_tdata`` from patch_tready)
   * - after global routing and repair
     - -0.0 ps
     - 0.0 ps on the latch borrow, +26.1 ps on ports and registers
   * - extra global routing rounds, overflow left
     - 13, 0
     - 8, 0
   * - top cells, taps and tiles aside
     - 13,267 (place 2)
     - 13,134

The first full build of the grade had started from commit 06b1b95 before
attempt 2, and its top ran with the strips of run top1g cts 2. That top
passed sign-off's slack, electrical and clocks checks after its closing ECO
(runs/release-1.4-build.rst), so attempt 2 was taken out again (commit
f7a6bd0): the release must rebuild the first build's databases. It stays
here as the lever for more margin at the patch edge, where the first build
has least.

Not checked here
----------------

Hold, IR drop, the top's clock tree and routing. Those come with the grade's
first full build, which also times the top against the routed tile's views.

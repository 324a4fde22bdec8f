Backprojector: chip integration
===============================

``ddbp`` is the distance-driven backprojector of the CT reconstruction
accelerator, one of its four blocks, beside the forward projectors. It is
handed over as one hardened block at 900 MHz on ASAP7, with eight ``ddbp_tile``
macros and the top's own logic inside. The outline is an L, the bounding
rectangle less its upper-right quarter, which is left for the accelerator's
NoC bridge. Both streams cross the two inner edges that face the bridge, the
view intake on the vertical one and the patch drain on the horizontal one.
AXI4-Lite, clock, resets, ``lite_phase`` and the scan ports are on the bottom
edge under the top's slot.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - from
   * - bounding rectangle
     - 526.824 x 241.920 um
     - ``SIZE`` of the hand-off LEF
   * - inner corner
     - (263.412, 120.960) um
     - ``flow/ddbp/outline.tcl die`` on the hand-off tile LEF
   * - quarter left for the bridge
     - 263.412 x 120.960 um
     - the two above

Ports, registers and their timing at the ports are given in the interface
note, and the arithmetic and behaviour in the specification. These notes
give what the chip must provide around the block. Release 1.1 is built and
signed off on the updated kit, and keeps the pins, their order, the outline
and the power grid of release 1.0. Figures of runs are from the release
run of release 1.1 (runs/release-1.1.rst, run 2) unless a figure names
another run.

Clocks
------

The chip drives one clock, ``clk``, and the block makes its AXI4-Lite clock
from it.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``clk``
     - port ``clk``
     - 1.111 ns (900 MHz)
     - ``func``
   * - ``lite_clk``
     - ``clk`` through the block's own lite gate, enabled by ``lite_phase``
       after one register
     - 2.222 ns (450 MHz)
     - ``func``
   * - ``clk``
     - port ``clk``
     - 10 ns (100 MHz)
     - ``shift``

``lite_phase`` tells the block which core edges are also lite edges. It must
be high at the core edge one cycle before each lite edge and low at every
other core edge, so it is high at every second core edge. The block
registers it on ``clk`` and the register enables the lite gate, so a core
edge that samples ``lite_phase`` high is followed by a rising edge of
``lite_clk`` at the next core edge. The phase register has no reset, and
``lite_phase`` must keep running through both resets so that the lite clock
does too.

The paths between ``clk`` and ``lite_clk`` are timed as synchronous and the
block has no synchronizer. The chip's AXI4-Lite master must therefore run at
450 MHz on a clock divided from the same ``clk``, rising at the core edges
where ``lite_clk`` rises. In ``shift`` the gate's test enable (``scan_en``)
holds it open, and the lite registers run on ``clk`` at 100 MHz whatever
``lite_phase`` does.

Every port budget below counts from the mean clock arrival at the block's
port registers, so the chip must time its side of each path against that
arrival and not against the ``clk`` pin. In the release run of 1.1 at SS
the mean clock arrival was 522 ps at the 229 core port registers and 550 ps
at the 66 lite port registers, and no port register lay more than 27.7 ps
from its clock's mean (the limit is 55.6 ps); at FF the means were 331 and
336 ps (signoff ``clocks``, port_skew).

Resets
------

Both resets are synchronous and active low, and each is registered at entry.
A reset is asserted at an edge of its clock that samples it low.

.. list-table::
   :header-rows: 1

   * - reset
     - sampled at
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - core edges
     - 8 core cycles
     - intake, geometry, sequencer, drain, event counters, error bits, the
       patch-open bit and every lane
     - window and bank contents, the registers on ``lite_clk`` and their
       AXI4-Lite transfers
   * - ``s_axil_aresetn``
     - lite edges
     - 2 lite cycles (4 core cycles)
     - the lite registers (``CTRL``) and any transfer in progress, which is
       abandoned without a response
     - event counters, error bits and view processing on ``clk``

The minimum of ``rst_n`` covers its entry register, the pipeline stage to
the tiles, the tile pin register, the opening of the lane gates and the
clearing edge, with margin.

At the stream ports ``view_tready`` and ``patch_tvalid`` are low after the
first edge that samples ``rst_n`` low, stay low after the first edge that
samples it high again, and can rise after the second. A patch beat that was
not accepted is lost. A view that was loading or running is lost without an
error or a count, and no drain follows it. The AXI4-Lite ready and valid
outputs behave in the same way on lite edges around ``s_axil_aresetn``.

Port budgets
------------

The budgets are set in the sign-off constraints of each mode and in the
sign-off configuration, and are given in the specification (Timing). An
input budget is the time after the clock arrival at the port registers by
which the chip's data must be at the pin, and a minimum of 0 means that the
chip must hold it until that arrival. An output budget is what the chip may
take from the pin to its own capture, setup included, and the block's
output does not change before the arrival. The figures are in ps.

.. list-table:: Ports in ``func``
   :header-rows: 1

   * - ports
     - dir
     - clock
     - min, max
   * - ``view_tdata``, ``view_tvalid``, ``view_tlast``
     - in
     - ``clk``
     - 0, 450
   * - ``view_tready``
     - out
     - ``clk``
     - 0, 450
   * - ``patch_tready``
     - in
     - ``clk``
     - 0, 500
   * - ``patch_tdata``, ``patch_tvalid``, ``patch_tlast``
     - out
     - ``clk``
     - 0, 500
   * - ``s_axil_*`` inputs, ``s_axil_aresetn`` included
     - in
     - ``lite_clk``
     - 0, 1,100
   * - ``s_axil_*`` outputs
     - out
     - ``lite_clk``
     - 0, 1,100
   * - ``rst_n``, ``lite_phase``
     - in
     - ``clk``
     - 0, 500
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - 0, 500
   * - ``scan_out``
     - out
     - ``clk``
     - 0, 100

In ``shift`` every port but ``clk`` has 0 and 2,000 ps, and the AXI4-Lite
ports count from ``lite_clk`` there too. The constraints drive every input
with a ``BUFx2_ASAP7_75t_R`` and load every output with 5 fF. The clock
uncertainty is 30 ps for setup and 8 ps for hold, with 5% derates on cells
and nets.

``view_tready`` and every AXI4-Lite handshake output come from a register
(interface note, View stream and AXI4-Lite timing).

Power
-----

The block is fed only through the package bumps over it, on its own M9
straps. The bumps of each rail form a 30 um grid, with the two rails offset
by half a pitch in both directions, because a 16 um pad is too wide for the
rails to share a row at 15 um. Coordinates are from the die origin, the
lower-left corner of the bounding rectangle.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
     - bumps that feed the block
   * - VDD
     - (15 + 30i, 15 + 30j)
     - 104
   * - VSS
     - (30i, 30j)
     - 83

Only a bump whose pad lies wholly over the die feeds the block, so there is
none over the quarter left for the bridge or on the strips along the edges
where a pad would overhang. Each bump sits over an M9 and an M8 strap of its
own rail. M8 and M9 carry only power, with 1.8 um straps every 6 um for each
rail, so that three straps of the rail lie under every pad.

The static IR limit is 2% per rail at 0.7 V, shared as 0.6% in the tile and
1.4% at the top. The sign-off IR check of the top puts its sources at the
bump points, so the whole 2% is spent between the bumps and the cells. The
chip's grid and the package must therefore hold every feeding bump at the
nominal supply while the block draws 853 mA a rail (597 mW at TT), and any
drop up to the bumps comes on top of the block's 2%. That is on average
about 8.2 mA a VDD bump and 10.3 mA a VSS bump, and 11.5 mA a bump over a
tile.

These currents are those of release 1.0, whose SRAM ports were clocked
every cycle, and the chip's grid should be sized for them. From release 1.1
an SRAM port is clocked only when it reads or writes, and the workload at TT
draws 393.05 mW (48.4 mW a tile) in sign-off. That figure is an estimate
on the SRAM's placeholder Liberty, which charges every clock edge whether or
not the port is enabled, and a steep row clocks both ports of one bank
every cycle for about 290 ns. One SRAM can therefore still draw 11 mW
(15.7 mA), as in 1.0, and the block's grid was not thinned.

.. list-table:: Worst static IR drop, % of 0.7 V, sign-off
   :header-rows: 1

   * - share
     - limit
     - VDD
     - VSS
   * - tile
     - 0.6
     - 0.319
     - 0.329
   * - top
     - 1.4
     - 0.692
     - 0.973
   * - both levels (``make check-ir-sum``)
     - 2.0
     - 1.012
     - 1.304

The figures are those of the release run of 1.1 (runs/release-1.1.rst, run
2), on the grid of release 1.0. The sign-off IR runs load each SRAM with the assumed 6
mW, so the lower workload power of 1.1 moves them only through the logic.

Scan
----

The block has 32 scan chains between ``scan_in[k]`` and ``scan_out[k]``.
Chain k runs through a segment of the top's registers and a lockup latch
into chain k mod 4 of tile k / 4. The latch is on the ungated clock and is
transparent while the clock is low, so the bit launched by the segment
reaches the tile chain half a period later, whatever the tile's own clock
tree adds. On the final netlists the chains are 883 to 885 stages long
(``make ddbp-scan-shift``).

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``scan_en``
     - held at 0
     - held at 1
   * - ``test_mode``
     - held at 0
     - held at 1
   * - ``scan_in[31:0]``
     - ignored by the chains
     - chain inputs
   * - ``scan_out[31:0]``
     - not to be read outside the block
     - chain outputs

Shift runs at 100 MHz, with the budgets of ``shift`` under Port budgets.
``scan_en`` also holds the lite gate open, so the lite registers shift on
``clk`` with the rest, and ``test_mode`` blocks every SRAM read and write
enable, so that shifting never changes the memories.
In ``func`` a ``scan_out`` bit follows the last register of a tile chain up
to about 300 um away, which is why its budget is 100 ps and why the chip
must not use it then.

The constraints give two modes only. A capture mode is not constrained, and
since each mode holds ``scan_en`` and ``test_mode`` by case analysis, their
switching is not timed.

Spare cells
-----------

Both levels carry a pool of spare cells for metal-only changes, and the low
byte of ``ID`` is a revision that a metal change can alter (doc/spec.rst,
Spare cells and revision). ``make check-spares`` writes the inventory that a
change starts from in build/spares: every spare cell with its master, place,
orientation and connections, each cluster's place and strong drivers, and
the revision pairs. The figures below are from the first build of 1.2
(runs/release-1.2-build.rst); the release run's final databases equal that
build's (runs/release-1.2.rst).

.. list-table::
   :header-rows: 1

   * - level and region
     - clusters
     - centres (um)
   * - tile, lane 0 merge, weight, accumulate
     - 3
     - (26.9, 80.1), (24.1, 83.7), (17.0, 47.3)
   * - tile, lane 1 merge, weight, accumulate
     - 3
     - (45.9, 80.3), (54.4, 72.8), (56.1, 40.8)
   * - tile, port registers
     - 4
     - (19.1, 86.5), (31.2, 2.3), (42.3, 2.6), (52.4, 8.5)
   * - top, intake
     - 3
     - (227.6, 49.8), (246.1, 64.5), (253.9, 63.7)
   * - top, register file
     - 2
     - (209.9, 13.5), (217.7, 19.7)
   * - top, geometry
     - 5
     - from (200.7, 61.3) to (239.1, 61.4)
   * - top, sequencer
     - 1
     - (230.0, 51.2)
   * - top, drain
     - 5
     - from (230.4, 96.5) to (257.5, 93.0)
   * - top, arms (upper row, lower left, lower right)
     - 3
     - (120.6, 129.9), (121.0, 9.0), (384.3, 8.9)

Every cluster holds 24 spare cells (three of them SDFHx1 flops and three
strong drivers) and two tie cells. A tile carries 260 spare cells in
33.5 um2, 1.0% of its 3,390.9 um2 of cells. The top carries 494 in its 19
clusters and the 16 revision tie cells, 510 in all in 64.4 um2. The spare
flops are in the scan chains and on the ungated clock tree, so a change that
uses one changes neither.

Release 1.3 uses 17 spares of the register file's two clusters for
``CTRL.HALT`` and moves revision bits 0 and 1 to their other tie cells
(doc/spec.rst, Metal change of release 1.3). The pool left for a later
change, by region, without the tie cells, from ``make check-spares`` on the
metal change's first build (its release run's database is the same, byte
for byte, runs/release-1.3.rst). ``make check-spare-reach`` counts what is
left within 100 um of each unit's registers, clusters of other regions
included: register file 223 cells and 29 flops, intake 355 and 45,
geometry 319 and 41, sequencer 295 and 38, drain 295 and 38 (release run
of 1.3).

.. list-table::
   :header-rows: 1

   * - top region
     - clusters
     - spare cells left
     - of them flops
   * - intake
     - 3
     - 72
     - 9
   * - register file
     - 2
     - 31 (``spare_regfile_0`` 12, ``spare_regfile_1`` 19)
     - 5
   * - geometry
     - 5
     - 120
     - 15
   * - sequencer
     - 1
     - 24
     - 3
   * - drain
     - 5
     - 120
     - 15
   * - arms
     - 3
     - 72
     - 9
   * - top, all
     - 19
     - 439
     - 56

The tile's pool is unchanged: 240 spare cells and 30 flops in each tile.

Hand-off views
--------------

``make handoff`` writes the views of each level of release 1.3, on the
updated kit, into ``build/handoff/LEVEL``, where ``LEVEL`` is ``ddbp`` or
``ddbp_tile``: the tile of 1.2 and the top changed in metal. ``make
handoff-1.2`` writes those of release 1.2 into ``build/handoff/1.2/LEVEL``. The
tile's abstract and timing views are those that the top was built with. The top's are written from its final
database, one corner a session, with the tiles as their own views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - database
     - ``LEVEL.odb``
     - OpenROAD's final database
   * - layout
     - ``LEVEL.gds``
     - the top's holds the ``ddbp_tile`` and ``fakeregfile_128x64`` cells
   * - abstract
     - ``LEVEL.lef``
     - written with the slow timing view
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, the nominal
       conditions of each file
   * - netlist
     - ``LEVEL.v``
     -
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the updated kit's extraction rules hold one RC corner, so the three
       files are one extraction of the final layout
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the sign-off constraints of each mode, written flat by OpenSTA from
       the final layout, with each port budget on the register clock pin
       nearest the mean arrival

Note the following on the views:

* The abstract's obstructions fill the whole bounding rectangle on every
  layer, the bridge's quarter included, so the L must be taken from these
  notes and not from the LEF.
* The abstract's ``VDD`` and ``VSS`` pins are the ends of the top's M7
  straps at the top edge. The block is fed through the bumps, not through
  these pins.
* The port budgets are written against a reference register clock pin of
  the final tree, so they hold for these views only and are written again
  with every new layout.

Pin order
---------

The table below is generated from the hand-off LEF by ``make pin-order``,
which fails if a pin lies on no edge or on another edge than its group's.
Release 1.1 keeps every pin of release 1.0 in place, and the table came out
unchanged from its views. The bridge meets the stream pins in this order
along both inner edges.

.. include:: pin_order.rst

1 GHz grade
-----------

Release 1.4 adds a second speed grade of the block at 1.0 GHz
(specification, 1 GHz grade of release 1.4). The grade claims 1.3's
outline, pins and pin order, so it takes the same slot and the bridge meets
its stream pins in the order above. The chip drives ``clk`` at 1.000 ns in
``func`` and at 10 ns in ``shift``.

The lite gate passes every second core edge, and ``lite_phase`` must mark
those edges exactly as at 900 MHz. ``lite_clk`` then runs at 2.000 ns, so
the chip's AXI4-Lite fabric must run at 500 MHz instead of 450 MHz, on a
clock divided from the same ``clk`` and rising at the core edges where
``lite_clk`` rises. Every port budget keeps its value in ps (Port budgets).

``make handoff-1g`` writes the grade's views into ``build/handoff_1g``,
with the files listed under Hand-off views and the cell names ``ddbp_tile``
and ``ddbp``. The grade's first full build wrote them; the views of a
release come from its release run.

The grid's worst case at 1 GHz comes from the grade's own power runs (the
first full build's ``signoff run`` of both levels, runs/release-1.4-build.rst)
in the way that 1.3's does from release 1.0's: every SRAM port clocked in
every cycle, and the logic as the workload runs it. An SRAM then draws the
assumed 6.7 mW, 5.38 mW on its clock pins (1.345 pJ an edge, two ports, both
edges, at 1 GHz) and 0.13 mW of leakage. A tile's logic is the 9.15 mW of
its power run without the SRAMs, and the top's own cells draw 7.26 mW.

.. list-table:: Supply at 0.7 V, 900 MHz and 1 GHz
   :header-rows: 1

   * - figure
     - 900 MHz (1.3)
     - 1 GHz (1.4)
   * - one SRAM
     - 11.0 mW, 15.7 mA
     - 12.2 mW, 17.4 mA
   * - tile for IR (six SRAMs and logic)
     - 74.0 mW (logic 8.1 mW), 106 mA a rail
     - 82.4 mW (logic 9.15 mW), 118 mA a rail
   * - block for IR
     - 597 mW, 853 mA a rail
     - 666 mW, 952 mA a rail
   * - average current a VDD bump (104)
     - 8.2 mA
     - 9.2 mA
   * - average current a VSS bump (83)
     - 10.3 mA
     - 11.5 mA
   * - current a bump over a tile (9.2 a rail)
     - 11.5 mA
     - 12.8 mA

The chip's grid and the package must hold every feeding bump at the nominal
supply while the grade draws these currents, 11.6% more than 1.3. The
grade's IR analysis assumes 6.7 mW for each SRAM instead of 6 mW.

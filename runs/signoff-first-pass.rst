First full pass
===============

Both levels were built from synthesis to GDS at full size and taken through
a whole ``signoff run`` each (``make signoff-ddbp_tile``, ``make
signoff-ddbp``). The tile's run is in runs/signoff.csv.

Tile
----

The tile was routed in run tile-route-3 (runs/tile-first-route.rst): the
detailed router reached 0 violations in its eighth iteration, and the fill
and GDS stages followed. The whole sign-off run ended:

.. code-block:: text

   SIGNOFF OPEN ddbp_tile (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS (func)
     - +58.5 ps
   * - hold slack at FF (both modes)
     - +5.1 ps
   * - clock latency at SS, skew
     - 273 ps, 38.9 ps
   * - placed cells (no fill, decap or tap)
     - 24,388
   * - registers
     - 3,301
   * - router violations, DRC violations
     - 0, 0 (12,987 markers in the 13 rules that stock blocks break too)
   * - wire length
     - 103,036 um, none on M7 and above
   * - power on the workload at TT
     - 74.0 mW, 65.9 mW of it in the six SRAMs at 6 mW each plus their
       Liberty power
   * - static IR drop
     - VDD 0.668%, VSS 0.741% (share 0.6%)

The first whole run stopped its ir check with ``power.sources: ['M6', 5.306,
35.664] lies on no wire of VDD``: the feed points had been generated from the
tile floorplan before the SRAMs moved onto the M4 tracks. Generated again
from the final floorplan, the drop is 4.68 mV on VDD at the middle of lane
0's bank 0 SRAM and 5.18 mV on VSS at lane 1's. Each SRAM draws about 8.6 mA,
and the tile is fed only where the top's M7 straps, one pair over each SRAM
column, cross the tile's M6 pins, which are 5.4 um apart. The current of the
middle of a macro therefore runs along the 0.12 um M5 straps over the SRAM
to the nearest M6 pin. Both drops stand in signoff/pending. The planned fix
is a denser M6 over the SRAM columns, which adds feed points where the
current enters and costs nothing in routing (M6 carries 159 um of signal
wire). It needs the tile to be built again and was not tried in this pass.

Gate-level simulation from random and all-ones starts passed (24 items),
and so did equivalence and the RTL comparison, with ``scan_en = 0`` and
the scan outputs left out as signoff notes.

Top
---

The top was built against the views of the routed tile (``TILE_VIEW_STAGE =
6_final``), with its 32 scan chains and the spine clock of
runs/top-clock-tree.rst. On the final tile views the balance came out at:

.. code-block:: text

   [INFO FLW-0966] balance round 3: tile pins 232.5 to 246.8 ps, registers 479.0 ps, 10.9 ps short, step 26.0 ps
   [INFO FLW-0969] lite registers 524.5 ps, core registers 479.0 ps

Two faults of the floorplan showed only at global and final routing and
were fixed on the way:

* Global routing stopped with ``DRT-0073 No access point for
  g_tile[0].u_tile/bc_addr[0]``. With margins of whole sites (54 nm) the
  tiles in odd columns sat 18 nm off the top's M3 tracks, and all their pins
  with them. Tile origins now lie on a 0.108 um grid, and the floorplan
  stops when a tile pin is off its tracks (seen to fail on the old
  floorplan: 1,076 pins).
* The final report stopped with ``ODB-1111 You cannot delete a system
  created obstruction``, which the database makes for the L outline. A
  hook now keeps those (flow/ddbp/final.tcl).

Global routing then finished with no overflow (M2 22%, M3 16%, M4 16%, M7
0.5% of the resources) and detailed routing with 0 violations in its fourth
iteration, after 46 minutes on 4 threads.

The first whole run of the top failed these checks:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and outcome
   * - structure
     - 4 constant outputs, 35 unread inputs
     - by the interface: every response is OKAY, address bits 1:0 are
       ignored and no writable field lies above bit 3; now listed under
       ``[[allow]]``, and the check passes (a run of it alone)
   * - equiv, rtl
     - 32 of 1,616 macro inputs differ
     - the tiles' scan inputs, which the lockup latches drive after
       stitching; the tile ignores them with ``scan_en`` low, which its own
       equivalence check proves, so they are held at 0 under
       ``[[inserted]]``; equiv and rtl then pass (runs of those checks
       alone)
   * - slack
     - hold in shift -41.4 ps on 33 endpoints, and -3.8 ps at FF on one
       endpoint in both modes
     - in shift every port counted from the core registers, while the
       AXI4-Lite ports feed the lite registers 45 ps later; they now count
       from ``lite_clk`` as in func, which clears shift at SS and TT. The
       -3.8 ps (``scan_in[11]`` into a scan input) is open
   * - electrical
     - 48 pins over the 320 ps slew limit (worst 403 ps), one over its
       capacitance (92.98 fF against 92.16)
     - long routed nets from placement buffers and lockup latches, which
       placement repair saw shorter; open
   * - ir
     - VDD 2.558% (17.9 mV at tile 7), VSS 2.971% (20.8 mV at tile 6)
     - against the top's 1.4% share; the far tiles of both arms draw their
       74 mW through M8 and M9 straps fed only at the bumps; open
   * - levels
     - the tile's run is OPEN
     - follows from the tile's IR drop

Setup passed in both modes at every corner (+53.0 ps at SS in func), and so
did routing, DRC (0 violations on 265 of the 1,325 windows, 128,457 markers
in the 17 rules that stock blocks break too), LVS, clocks (latency 472 ps,
skew 117 ps, port skew 12.7 ps), crossings, power (597.2 mW for the block),
the bench, gate-level simulation, coverage and mutants. The whole run ended:

.. code-block:: text

   SIGNOFF FAIL ddbp (not signed off): 22 passed; failed: equiv, rtl, structure, ir, slack, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, tile and top, final netlists
     - pass: 4 chains of 825 or 826, 32 of 883 to 885; the broken copies fail
   * - four-state simulation
     - pass: all 12 control outputs known after reset; the broken copy fails
   * - SLVT share
     - pass: tile 13.97%, top 5.88%, all levels 13.46% of 208,224 cells
   * - starting utilization, channels
     - pass: 54.64%; channels 11.826 and 11.880 um
   * - IR sum
     - fail: VDD 3.226%, VSS 3.711% against 2%
   * - flat timing
     - fail in func at SS: setup -30.2 ps, lockup latch of chain 31 into
       tile 7; func at FF and shift pass, hold +3.3 ps worst
   * - clock-path slew
     - not applicable: the constraints set no clock-path slew limit

Closing ECO
-----------

A scripted ECO on the routed top (``flow/ddbp/eco.tcl``, ``make ddbp-eco``)
was tried for the slew, capacitance and hold misses. Its repair resized 18
cells and added 44 hold buffers, but its detailed routing reported 251,679
violations at 30% of the first iteration, so it was stopped. The cause is
not found yet. The script is committed as tried and is not part of ``make
signoff``. Its hold repair also saw misses of up to 151 ps at FF that the
sign-off does not, because with both corners in one session the lite clock
takes the slow latency up to its gate.

The cause was found later, and the script was replaced by an ECO stage of
both levels (run record Closing ECO stage).

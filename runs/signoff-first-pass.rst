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

Distance-driven backprojector: specification
=============================================

The block ``ddbp`` backprojects one view at a time onto an image patch of a CT
reconstruction accelerator. A view is a window of 128 detector cells, given as
129 cell boundaries and 128 signed 16-bit samples, and a header from which the
voxel boundaries of every patch row follow on the detector axis. The patch has
``32 x LANES`` rows of 128 voxels, each voxel a 32-bit signed sum. After the
last view of a patch the block returns the patch on a stream.

The block runs at 900 MHz on ASAP7 and is built as two levels:

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - instances
   * - ``ddbp_tile``
     - ``LANES`` lanes (2) and ``3 x LANES`` SRAMs, hardened
     - 8, all R0
   * - ``ddbp``
     - AXI4-Lite register file, view intake, geometry, sequencer, drain,
       clock and reset unit
     - 1

``LANES`` is a parameter of ``ddbp_tile`` whose default is the chosen value,
since a hardened block is instantiated without an override. The RTL is written
for 1 to 3 lanes. We chose 2 from a trial tile taken through scan, the clock
tree and hold repair, which held 24,805 cells (26,011 with taps) against the
plan of 26,000 a tile. One lane would leave the block near half its planned
size and three would take it near 300,000 cells.

Ports and registers are given in the interface note. This note gives the
arithmetic and the behaviour that the reference model and the testbench
follow bit for bit.

Data flow
---------

* The **intake** parses the view stream, checks each view's length and header,
  and broadcasts every data beat as one window word to all lanes, into the
  window half that the running view does not use.
* The **geometry unit** turns a header into every row's start, step, inverse
  width and direction, and writes them into the lanes over a row-addressed
  bus. It works one view ahead.
* The **sequencer** starts a view in all tiles once its window half is loaded,
  its geometry delivered and every tile idle. It keeps the patch-open bit and
  orders drains.
* Each **lane** holds four rows. For each row it steps the voxel boundaries,
  merges them with the detector boundaries, weights each overlap and
  accumulates the voxels into its two bank SRAMs.
* The **drain** reads the banks row by row and sends the patch.
* The **register file** on ``lite_clk`` holds control and status. Counters and
  sticky error bits live on ``clk``.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - detector boundary ``b[i]``, voxel position, merge position
     - unsigned Q8.8, 16 bits
     - detector-cell units
   * - sample ``s[i]``
     - signed 16 bits
     -
   * - ``u0``, ``du_row``, ``du_col``, row start, row step
     - signed Q16.16, 32 bits
     -
   * - ``dstep``
     - signed Q8.24, 32 bits
     -
   * - inverse width ``inv``
     - unsigned, 24 bits, ``inv = floor(2^33 / step)``
     - 1 / width in units of 2^-17
   * - overlap length ``len``
     - unsigned Q8.8, 16 bits
     -
   * - fraction ``f``
     - unsigned Q1.15, 16 bits, saturating
     - one integer bit, since rounding can give slightly over 1
   * - contribution ``c``
     - signed Q16.8, 25 bits
     - sample units
   * - open voxel sum
     - signed Q24.8, 32 bits, wrapping
     -
   * - voxel in the bank and on the patch stream
     - signed Q24.8, 32 bits, saturating
     -

Rounding "half up" below means ``floor((x + 2^(k-1)) / 2^k)`` for a shift by
``k``, with floor toward minus infinity on signed values.

Legal geometry
--------------

``R = 32 x LANES`` is the number of rows. For row ``r`` (0 to R-1):

* ``start(r) = u0 + r x du_row``, exact.
* ``step(r) = floor((du_col x 2^8 + r x dstep + 2^7) / 2^8)``, that is
  ``du_col + r x dstep`` rounded half up to Q16.16.

A header is legal when all of the following hold, and a view with an illegal
header is dropped:

* ``-2^28 <= u0 < 2^28`` (``|u0|`` below 4,096 cells).
* ``-2^22 <= du_row < 2^22`` (``|du_row|`` below 64 cells).
* ``step(0)`` and ``step(R-1)`` have the same sign, and each has a magnitude
  of at least ``2^10`` (1/64 cell) and below ``2^20`` (16 cells).

Because ``step(r)`` is monotonic in ``r``, every row then has a step of legal
magnitude and sign, and no sum below overflows its width.

Row geometry
------------

For each row the geometry unit computes the walk:

* If ``step(r) > 0``: ``start' = start(r)``, ``step' = step(r)``,
  ``reverse = 0``.
* If ``step(r) < 0``: ``start' = start(r) + 128 x step(r)``,
  ``step' = -step(r)``, ``reverse = 1``.
* ``inv = floor(2^33 / step')``, which lies between ``2^13`` and ``2^23``.

``start'`` fits in a signed 31-bit Q15.16 and ``step'`` in an unsigned 20-bit
Q4.16, which are the widths of the ``geo_`` bus.

The geometry unit has written all rows of a view into the lanes within 600
core cycles of accepting the header's beat 2, at any ``LANES``.

Voxel boundaries
----------------

The lane walks ``x(0) = start'`` and ``x(k+1) = x(k) + step'`` for k = 0 to
127, in signed Q16.16. Because the walk is exact, a reversed row visits
exactly the positions of the forward row in the opposite order. Each
boundary is rounded half up to Q8.8 and clamped for the compare:

``p(k) = min(max(floor((x(k) + 2^7) / 2^8), 0), 65535)``

Walk voxel ``j`` lies between ``p(j)`` and ``p(j+1)``. It is bank voxel
``v = j`` in a forward row and ``v = 127 - j`` in a reversed one.

Ordered merge
-------------

The detector list is ``b[0]`` to ``b[128]``. Both lists are merged to their
ends, so every row takes exactly 258 merge steps. At each step the lane
compares the next voxel boundary ``p(vi)`` with the next detector boundary
``b(di)``:

* if no voxel boundary is left, or a detector boundary is left and
  ``b(di) <= p(vi)``, it emits ``b(di)`` with tag detector and advances ``di``;
* otherwise it emits ``p(vi)`` with tag voxel and advances ``vi``.

Ties go to the detector. The emitted positions ``pos(0)`` to ``pos(257)``
form 257 segments. Segment ``n`` (n = 1 to 257) runs from ``pos(n-1)`` to
``pos(n)`` and has the length ``len(n) = (pos(n) - pos(n-1)) mod 2^16``.

Segment ``n`` lies in walk voxel ``j`` when exactly ``j + 1`` voxel boundaries
were emitted among steps 0 to n-1, for j = 0 to 127, and in detector cell
``i`` when exactly ``i + 1`` detector boundaries were emitted among those
steps, for i = 0 to 127. Only a segment that lies in both a voxel and a cell
contributes. Any other segment, outside the row or outside the window,
contributes zero. Unsorted detector boundaries give undefined voxel values
(the rule above still fixes them bit for bit) but never stop a lane.

Weighting
---------

For a contributing segment of length ``len`` in cell ``i``:

* ``f = min(floor((len x inv + 2^9) / 2^10), 65535)``
* ``c = floor((f x s[i] + 2^6) / 2^7)``, a signed value of at most 25 bits.

Accumulation
------------

The open voxel sums its contributions in a 32-bit register that wraps. The
segment that ends at voxel boundary ``j + 1`` is the last of walk voxel ``j``,
which then closes with its sum ``V``. Each of the 128 voxels of a row closes
exactly once per view, even when its sum is zero.

The closing voxel updates bank voxel ``v``:

* in a view that starts with no patch open: ``bank[v] = V``;
* otherwise: ``bank[v] = sat32(bank[v] + V)``, where ``sat32`` clamps to
  ``-2^31`` and ``2^31 - 1``.

With sorted boundaries and a legal header, one view adds at most about
``1.25 x 2^23`` to a voxel, since an overlap is at most the voxel width plus
one Q8.8 step and the narrowest voxel is four steps wide. A patch of up to
128 views therefore never saturates. More views per patch are allowed and
saturate.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - cycles
   * - step
     - the next boundary ``x(k+1)``, rounded and clamped; the boundary after
       the current one is precomputed, so an advance is a register shift
     - 1
   * - merge
     - compare, emit with tag, advance one side; the only one-cycle loop
     - 1
   * - overlap
     - segment length and the open cell's sample, or a zero contribution
     - 1
   * - weight
     - ``f`` in two stages, ``c`` in two stages
     - 4
   * - accumulate
     - add ``c`` to the open sum; on a close, hand on the sum and clear
     - 1
   * - read-modify-write
     - read the bank word, register the read data, add and saturate, write
       the half-word with its mask
     - 4 (limit 5)

The detector side of the merge reads the window SRAM through a two-word
prefetch queue. The read address comes from a sequential read counter that
advances when the queue has room, never from the current compare. A word holds
two cells, so the merge needs a new word at most every second step.
``b[128]`` comes from the lane register loaded at view start.

A lane takes each of its four rows in order, local row 0 first, and needs no
more than 17 cycles between the last merge step of one row and the first of
the next, and at view start. A view therefore takes at most
``4 x 258 + 68 = 1,100`` cycles from start to start when views follow back
to back.

Read-modify-write hazards
-------------------------

A bank word holds two voxels. At steep angles the two halves of one word close
on consecutive cycles. Each read-modify-write changes only its own half and
writes it with a 32-bit mask, so neither update is lost.

The SRAM model returns X on the whole word when one word is read and written
in the same cycle, and the SRAM wrapper asserts that this never happens. Such
a meeting would occur whenever two closes of one word are exactly the
read-to-write distance apart, as with a step of two cells. A close whose word
is still in flight therefore takes its half from the earlier read and does not
read again.

Memories
--------

Each lane has three ``fakeregfile_128x64`` two-port SRAMs behind the wrapper
``ddbp_sram_2p``. Each port is clocked through a clock gate of its own in the
wrapper, whose enable is the net that drives the port's enable pin, so a port
sees a clock edge only in a cycle where it reads or writes. The gates' test
enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - SRAM
     - contents
     - written by
     - read by
   * - window
     - half 0 in words 0 to 63, half 1 in words 64 to 127; word ``w`` of a
       half is view beat ``3 + w``
     - the broadcast, a full word a cycle, mask all ones
     - the prefetch queue
   * - bank 0
     - local rows 0 and 1; word ``64 x (row mod 2) + j`` holds voxel ``2j``
       in bits 31:0 and ``2j + 1`` in bits 63:32
     - read-modify-write, one half a write
     - read-modify-write and drain
   * - bank 1
     - local rows 2 and 3, in the same layout
     - as bank 0
     - as bank 0

The read port returns the addressed word after the clock edge that samples a
read enable, and keeps its output until the next enabled edge. A write changes the
bits that the mask selects. SRAM contents are not reset. Each bank's mask is
driven from two half-select nets, and the window's is tied to all ones.

The patch
---------

Patch row ``r`` is held by tile ``r / (4 x LANES)``, lane
``(r / 4) mod LANES`` and local row ``r mod 4``. The drain sends rows 0 to
R-1 in order, 64 beats a row, with voxels ``2j`` and ``2j + 1`` in beat ``j``
(bits 31:0 and 63:32), and TLAST on the last beat of the patch.

Views and patches
-----------------

The intake holds at most one view that is loaded but not started, or one
patch action left by a dropped view (see below). The sequencer takes that
item when the running view has finished in every tile and no drain has
bank words left to read:

* A view starts in all tiles. If no patch is open, it writes its sums without
  reading, whatever its first flag says, and the patch becomes open.
* A view whose first flag is set while a patch is open first has the open
  patch drained, and sets error bit ``FIRST_OPEN``. It then starts with no
  patch open.
* After a view whose last flag is set has finished, the open patch is drained
  and closed. A view with both flags is a patch of its own.
* A view that follows a drain starts only after the drain has read every
  bank word.

View errors
-----------

.. list-table::
   :header-rows: 1

   * - fault
     - error bit
     - what the intake does
   * - TLAST on a beat before beat 66
     - ``EARLY``
     - drops the view at that beat; the next beat is a header
   * - no TLAST on beat 66
     - ``MISSING``
     - drops the view, then discards every beat up to and including the next
       beat with TLAST; the beat after it is a header
   * - illegal header, known at beat 2
     - ``HEADER``
     - receives the view to its end and drops it
   * - first flag while a patch is open
     - ``FIRST_OPEN``
     - drains the patch first; the view is not dropped for it

A view can set several error bits, and counts once in ``DROPPED``, at the
beat where it is dropped. A view whose beat 2 arrives with an illegal header
sets ``HEADER`` even when it then ends early or misses its TLAST. A dropped
view leaves its window half free for the next view.

A dropped view still acts on the first and last flags of its beat 0. If
either flag is set, the intake leaves a patch action in place of a view. When
the sequencer takes it and a patch is open, the open patch is drained and
closed, and ``FIRST_OPEN`` is set if the first flag was set. With no patch
open the action does nothing. So when the last view of a patch is dropped for
a missing TLAST, and the first view of the next patch is discarded with the
beats that follow, the two patches still leave separately, each with the
views that were not dropped.

From release 1.3, ``CTRL.HALT`` lets firmware stop the stream at the first
error, because by the time it reads ``ERROR`` it has usually fed further
views into the block. While ``HALT`` is 1 and any ``ERROR`` bit is set, the
intake accepts no header beat, exactly as when ``ENABLE`` is 0. A view whose
header was taken is received to its end and handled as above, and so are
the beats discarded after a missing TLAST.

* The intake keeps ``view_tready`` low for two edges after a TLAST and sets
  ``EARLY`` at the first. ``MISSING`` is set at the edge after beat 66, and
  ``HEADER`` four edges after beat 2, so a view that raises any of the three
  holds back the header that follows it. The failing view is therefore the
  first view sent after the later of the view that ``LAST_VIEW`` names and
  the previous failing view, and ``DROPPED`` has counted it. Discarded beats
  are not a view and are not counted.
* ``FIRST_OPEN`` is set while the flagged view waits for the open patch to
  drain, so ``LAST_VIEW`` still names the view before it. It names the
  flagged view once that view has started.
* Writing 1 to every set ``ERROR`` bit, or writing ``HALT`` = 0, lets
  headers in again with ``ENABLE``'s timing. A new error at the clearing edge
  keeps its bit, and with it the hold.

``HALT`` is held on ``clk`` in a flop without a reset, because every spare
flop is on the ungated clock and has no reset pin. It loads only at a core
edge that is also a lite edge, from ``lite_reset_n`` and the ``CTRL`` write
as ``ENABLE`` does, so it behaves as a ``CTRL`` bit on ``lite_clk``: the lite
reset clears it and a core reset keeps it. With ``HALT`` = 0 the block
behaves bit for bit as release 1.2.

Clocks
------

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
     - ``clk`` through the clock gate enabled by ``lite_phase`` after one
       register; edges 1, 2 and 5 of ``clk``
     - 2.222 ns (450 MHz)
     - ``func``
   * - ``clk``
     - port ``clk``
     - 10 ns (100 MHz)
     - ``shift``

``lite_phase`` is high at the core edge one cycle before each core edge that
is also a lite edge, and low at every other core edge. It is high at every
second core edge, and runs during both resets. Paths between ``clk`` and
``lite_clk`` are synchronous and timed, and the design has no synchronizer.
The gate's test enable is ``scan_en``, so in shift every register is clocked
by ``clk`` at 100 MHz.

The lane clock gate covers the stepper to read-modify-write pipeline of one
lane. It is open while the tile's registered reset is asserted, so a reset
clears the lane, and from view start until the lane's last bank write. The
SRAM port gates and the registers behind the ``bc_``, ``geo_``, ``seq_`` and
``drn_`` pins are on ungated branches. Each port gate is clocked from the
tree level above the leaf buffers, so that its SRAM clock pin arrives with
the lane registers.

Resets
------

Both resets are synchronous and active low. A reset is asserted at a clock
edge that samples it low.

``rst_n`` (core), sampled at core edges:

* It is registered at entry and reaches every tile through a two-stage
  pipeline and the tile's pin register.
* It clears the intake, geometry, sequencer, drain, event counters, error
  bits, the patch-open bit and every lane. The top's registers take their
  reset values at the edge after the first edge that samples it low. Window and bank contents are kept,
  and a later first view overwrites them.
* ``view_tready`` and ``patch_tvalid`` are low after the first edge that
  samples ``rst_n`` low, stay low after the first edge that samples it high
  again, and can rise after the second.
* A beat on ``patch_`` that was not accepted is lost. A view that was loading
  or running is lost without an error or a count, and no drain follows.
* The minimum length is 8 core cycles (8 consecutive edges that sample it
  low). It covers the port register, the pipeline stage, the tile pin
  register, the lane gate opening and the clearing edge, with margin.
* The register file on ``lite_clk`` keeps its values and its AXI4-Lite
  transfers.

``s_axil_aresetn`` (AXI4-Lite), sampled at lite edges:

* It is registered at entry. The lite registers take their reset values at
  the lite edge after the first edge that samples it low.
* ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``
  and ``s_axil_rvalid`` are low after the first lite edge that samples it low,
  stay low after the first edge that samples it high again, and can rise after
  the second.
* A transfer that is in progress is abandoned without a response. A write
  whose address and data were both accepted before the first reset edge
  still takes effect at that edge, where its response would have risen, and
  a lite register written so is reset again at the next edge. A write that
  is completed at the first reset edge itself is abandoned.
* The minimum length is 2 lite cycles (4 core cycles).
* Event counters, error bits and view processing on ``clk`` are not affected.

Modes
-----

``func`` holds ``test_mode = 0`` and ``scan_en = 0``. ``shift`` holds
``test_mode = 1`` and ``scan_en = 1``. In the RTL ``test_mode`` blocks every
SRAM read and write enable, so that shifting never changes the memories.
To keep the window and bank contents through a test, hold ``rst_n`` low for
its minimum length before ``test_mode`` falls.
In shift the SRAM port gates are open through ``scan_en``, and in a capture
with ``test_mode`` high they stay closed.
Every register is a scan flop. Each tile has 4 chains and the top 32, each a
segment of top registers followed by one tile chain, inserted after
synthesis. A lockup latch on the ungated clock, transparent while the clock
is low, joins each segment to its tile chain. It is placed in the row below
the tile pin that it drives. The four latches of a tile share a clock
buffer beside them, driven from the input of the last buffer of that tile's
clock spine, so a latch opens with the tile's clock pin, half a cycle before
the tile's chain head captures, and closes a tile insertion delay before
the top's registers launch. The segment's last register is on
the register tree, so its data reaches the latch while it is transparent and
borrows part of that half cycle, which the short net to the tile pin
leaves free.

Floorplan
---------

The outline is an L made of tile slots, each a tile plus 6 um on its left and
right. The bounding rectangle is 6 slots wide and two rows high, each row a
12 um channel under a row of tiles. The lower row holds tiles in columns 1,
2, 4, 5 and 6 and the top's own logic in column 3. The upper row holds
tiles in columns 1 to 3. The upper-right quarter is left for the
accelerator's NoC bridge, and the inner corner lies at the top-right corner
of column 3 of the lower row.

With the tile estimate of 80 x 112 um a slot is 92 x 124 um and the
rectangle 552 x 248 um, less the 276 x 124 um quarter. The final tile size
scales these figures.

* View pins sit on the inner vertical edge just above the corner, in the
  margin beside the upper column-3 tile. Patch pins sit on the inner
  horizontal edge just right of the corner, over the margin beside the lower
  column-4 tile. AXI4-Lite, clock, reset, ``lite_phase`` and scan pins are on
  the bottom edge under the top's slot.
* A tile has six SRAMs in two columns of three, the left column flipped (MY)
  and the right one R0, so that their pins face the lane logic between them.
  Lane 0 is on the left. All tile pins are on its bottom edge and face its
  channel.
* Each channel carries the shared ``bc_`` and ``geo_`` buses, the tile's
  ``seq_`` signals and the ``drn_`` return, which is an OR chain along the
  channel since only the addressed tile drives non-zero data.
* Every path between a top register and a tile register is one cycle with
  only buffers and the drain OR between, and takes at most 60% of the period
  at SS after placement. The RTL registers the window and geometry buses
  once more for each arm of the L (upper row, lower left, lower right), so
  that no register would drive more than three tiles. Synthesis merges the
  three copies into one set of 156 registers, because the keep attribute on
  their block does not reach the registers, so in the netlists of releases
  1.0 to 1.2 one set drives all eight tiles through repair buffers.

Power: tiles have M1 and M2 rails, M5 and M6 straps, and M5 straps over each
SRAM to its M4 pins, with supply pins on M6. The top adds M7 straps over the
tiles to their M6 pins, with a VDD and a VSS M7 strap over every SRAM column,
and M8 and M9 straps above. The package has VDD and VSS bumps over the block
at a 30 um pitch for each rail, offset by half a pitch. A bump is a 16 um pad,
too wide for the two rails to share a row at 15 um, so the rails are offset in
both directions, with VDD bumps at (15 + 30i, 15 + 30j) um and VSS bumps at
(30i, 30j) um from the die origin, each over an M9 and an M8 strap of its own
rail. Only bumps whose pads lie wholly over the die feed the top. The 2%
static IR limit per rail is shared as 0.6% in the tile and 1.4% at the top.
The tile is fed at the points where the top's M7 straps land on its M6 pins,
and the top at the bump points on its M9 straps, with each tile loaded by the
current of its own run (six SRAMs at 6 mW and its logic). Tiles route signals
on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

The grid is sized from the current that it carries at 0.7 V, with the
figures of release 1.0, which are the worst case of the gated SRAMs too:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Tile power for IR (six SRAMs at 11.0 mW, logic 8.1 mW)
     - 74.0 mW, 106 mA a rail
   * - One SRAM (Liberty power and the assumed 6 mW)
     - 15.7 mA into 8.4 x 33.6 um
   * - Block power for IR
     - 597 mW, 853 mA a rail
   * - Bumps feeding the top
     - 104 VDD, 83 VSS
   * - Current per bump over a tile (9.2 bumps a rail on 8,290 um2)
     - 11.5 mA
   * - Drop share, tile (0.6%)
     - 4.2 mV: M6 1 mV, M5 1.5 mV, M4 pins and cuts 1.2 mV
   * - Drop share, top (1.4%)
     - 9.8 mV: M9 3 mV, M8 2 mV, M7 1.5 mV, M7 to M6 landings 2.5 mV

The IR check takes 0.4 ohm a square on M7 to M9, so a layer's straps act as
a sheet of 0.4 ohm divided by the share of the layer that each rail covers.
The first grid covered 5% of M9 and 11% of M8 for each rail, and in the
first full pass these two layers alone took 11 to 15 mV, against 5 mV in the
shares above (runs/ir-grid.rst).

* M8 and M9 carry no signals, so their straps are as wide as the kit allows
  while one via cut array still serves a crossing (1.8 um, under the 2 um
  limit of both layers). A pitch of 6 um for each rail is the widest at which
  the offset bump rows fall on straps of their own rail (15 um must be an odd
  multiple of half the pitch) with three straps of the rail under every pad.
  Each rail then covers 30% of both layers.
* The M7 pairs over a tile run at 2.66 um, 25 steps between the two SRAM
  column centres, starting at the pair nearest the tile's left edge so that
  both halves of the left column are fed. The top routed 1.3 mm of signal on
  M7 in the first full pass, which the remaining 38% of its tracks over the
  tiles can carry.
* The tile's M6 straps run at 2.7 um, so that twelve of each rail cross every
  SRAM. With one M7 landing in each SRAM column, current from the outer half
  of the column had crossed 4.7 um of 0.29 um M6 (2.8 mV).
* The SRAM grid keeps its four pairs of M5 at 2.0 um over each macro, which
  cross all 44 VDD and 44 VSS M4 pins, 176 cuts a rail for 15.7 mA.

Timing
------

* Setup is closed at SS 0.63 V 100 C and hold at SS and FF, with power and IR
  at TT. Derates are 5% on cells and nets and 10% on the SRAMs, whose timing
  view is typical only. Uncertainty is 30 ps for setup and 8 ps for hold in
  both modes.
* Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``view_``
     - ``clk``
     - 0, 450 ps
     - 0, 450 ps
   * - ``patch_``
     - ``clk``
     - 0, 500 ps
     - 0, 500 ps
   * - ``s_axil_``
     - ``lite_clk``
     - 0, 1,100 ps
     - 0, 1,100 ps
   * - ``rst_n``, ``lite_phase``
     - ``clk``
     - 0, 500 ps
     - -
   * - ``scan_in``, ``scan_en``, ``test_mode`` (func)
     - ``clk``
     - 0, 500 ps
     - -
   * - ``scan_out`` (func)
     - ``clk``
     - -
     - 0, 100 ps
   * - every port but ``clk`` (shift)
     - ``clk``
     - 0, 2,000 ps
     - 0, 2,000 ps
   * - every ``ddbp_tile`` input but ``clk``
     - ``clk``
     - 0, 600 ps
     -
   * - every ``ddbp_tile`` output
     - ``clk``
     - -
     - 0, 600 ps

* ``scan_en`` and ``test_mode`` are held by case analysis in the sign-off
  constraints of each mode, and left free in the flow's own constraints so
  that no clock gate has its test enable tied high during repair.
* In ``func`` a ``scan_out`` bit follows the last register of a tile chain
  and is not read outside the block, so its output budget is 100 ps and it
  keeps its hold check. A budget of 500 ps would have to be met from the
  farthest tile to the bottom edge, about 300 um.
* SLVT is at most 28% of the cells at each level. Flops and clock buffers are
  LVT.
* From release 1.1 both levels are built and signed off on the updated kit
  from synthesis, so no kit ECO follows. Setup is held to the signed-off
  limits, which carry 30 ps of uncertainty, with no further bar.
* The top holds every pin to 304 ps of slew, 95% of the kit's 320 ps, so that
  an ECO on the routed top has room.

Power
-----

Power is measured on the workload run at TT, 15,085 cycles: ten views,
a lead-in and a drain. The SRAM Liberty charges 1.345 pJ on each rising and
each falling clock edge of each port whether or not the port is enabled, so a
port that is clocked every cycle costs 2.42 mW at 900 MHz. In release 1.0
every port was, and the 48 SRAMs' clock pins took 233 mW of the block's
597.5 mW. From release 1.1 a port is clocked only in the cycles where it is
enabled:

.. list-table::
   :header-rows: 1

   * - port
     - enabled when
     - share of cycles
   * - window write
     - a broadcast beat of the view
     - 4.2%
   * - window read
     - the prefetch reads, with its two-word fill after each start
     - 17.0%
   * - bank read (each bank)
     - a voxel read-modify-write reads, and the drain
     - 8.5%
   * - bank write (each bank)
     - a voxel read-modify-write writes
     - 17.0%

The shares are those of tile 0 in the workload run, counted at the SRAM
enable pins (``make port-share``, tests/power/port_share.tsv). A lane's six
ports add up to 0.72 of a port clocked every cycle, so a tile saves
(12 - 1.44) x 2.42 = 25.6 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1, expected
     - goal
   * - SRAM clock pins, a tile
     - 29.1 mW
     - 3.5 mW
     -
   * - tile
     - 74.0 mW
     - 48.4 mW
     - 52 mW
   * - block (8 tiles and the top's 5.4 mW)
     - 597.5 mW
     - 393 mW
     - 425 mW

The release run of 1.1 measured 48.4 mW a tile and 393.05 mW for the
block, the top's own cells 5.7 mW of it (runs/release-1.1.rst, run 2). The
release run of 1.2, with the spare pool, measured 48.54 mW a tile and
394.09 mW for the block (runs/release-1.2.rst).

The saving is an estimate on the SRAM's Liberty, which is a placeholder view
of the macro. A real macro would draw less on an idle clock edge than on an
access, and the saving would be smaller. The goals are no check of the
gates: a whole class of 16 gates held open moves the block by 32 mW, and one
gate by 2 mW. The per-SRAM check (``make check-macro-power``) holds each
SRAM's internal power in the sign-off report to the share of its own enable
pins.

The power grid is not thinned for the lower average. A steep row clocks both
ports of one bank every cycle for about 290 ns, and the grid and the IR
figures keep release 1.0's worst case of 11 mW (15.7 mA) for each SRAM.

Spare cells and revision
------------------------

From release 1.2 each level carries a pool of spare cells, so that a later
change of function or a timing fix beyond resizing can be made in metal
alone. The top carries about 3% of its own cells as spares, since its
control logic is where fixes are likeliest, and the tile about 1%, since
every tile spare is paid eight times. A fix in one top unit of about 150
cells, about 20 of them flops, must find its cells in the clusters within
about 100 um of that unit.

Spares come in clusters of 24 cells and two tie cells:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - purpose
   * - INVx1, INVx2, BUFx2, NAND2x1, NAND2x2, NOR2x1, NOR2x2, AND2x2,
       OR2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2, XNOR2x2 (RVT)
     - 15
     - logic
   * - INVx1, NAND2x1, NOR2x1 (LVT)
     - 3
     - faster logic
   * - BUFx4 (two) and INVx4 (LVT)
     - 3
     - drivers for hops of up to 100 um
   * - SDFHx1 (LVT)
     - 3
     - flops, one in eight cells
   * - TIELOx1 and TIEHIx1 (LVT)
     - 2
     - the cluster's own constants

An x1 cell drives only about 60 um of wire within the top's 304 ps slew
limit at SS (100 um is about 19 fF, and INVx1, NAND2x1 and AOI22x1 rise in
286 to 336 ps into 20 fF), so a longer hop goes through a BUFx4 or INVx4.
AOI21, OAI21, AOI22 and OAI22 exist in the kit only at x1, and XOR2 and
XNOR2 below x2 are banned by the kit update.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - placed beside
   * - tile
     - 10
     - each lane's merge, weight and accumulate registers (six), and the
       port registers, cut into four runs from left to right
   * - top
     - 19
     - the intake, the register file (``u_axil`` and ``u_status``), the
       geometry unit, the sequencer and the drain, 16 clusters in proportion
       to each unit's cells, and one in the channel of each arm below its
       middle tile

The clusters are created after global placement, at the median place of the
registers that they serve, and are legalized with the rest in detailed
placement, after which they are fixed. A unit's cells are its registers and
the logic that feeds them, since synthesis names only the registers after
their unit. Spare cells are named ``spare_<region>_<n>_<index>``, with the
ties ``_tielo`` and ``_tiehi`` and the tie net ``_low``.

Every input of a spare gate is on the cluster's TIELO, and its output is
open. A spare flop is a working scan flop: CLK on the ungated clock tree, SE
on ``scan_en``, SI and QN in a scan chain, and only D on the TIELO, so that
using it changes neither a clock sink nor a chain. Every spare is connected
to its supplies and ties before it is marked dont_touch, because OpenDB
refuses to connect or disconnect a pin of a dont_touch instance and
``global_connect`` skips one. Spare gates, tie cells and the tie nets are
dont_touch. Spare flops are not, so that chain stitching and the tree
builder can connect them.

The low byte of ``ID`` is the revision. The wrapper ``ddbp_revision`` holds
a TIEHI and a TIELO for each bit, and the bit's net, one of eight into the
register file's read path, comes from one of them. Both cells of every pair
are kept through synthesis and through the floorplan's dead-logic removal and
tie repair, fixed beside the read-path cell that the bit feeds and named
``spare_revision_<bit>_high`` and ``_low``. Release 1.2 reads 0x0DDB0001.

A metal change uses the pool as follows:

* The inventory that ``make check-spares`` writes (build/spares) gives every
  spare cell with its master, place and connections, and each cluster's
  drivers. Cells are taken from the clusters nearest the fix.
* dont_touch is cleared on each spare gate that is used, and on its
  cluster's tie net where pins leave it. The inputs are moved from the tie
  net to the new function and the output is connected.
* A used spare flop keeps CLK, SE, SI and QN, and only D moves to the new
  function, so that the chain and the clock tree are unchanged.
* The revision changes by moving a bit's net from one cell of its pair to
  the other.
* Only the metal layers are routed again, and the sign-off's ``frozen``
  check holds the base layers.

``make check-spares`` reads the synthesised, placed and final databases of
each level and fails on a spare that is missing, moved, resized, used or tied
on a pin other than those above, on a revision bit that lacks either tie
cell, and on a revision cell more than 5 um from the read-path cell that its
bit feeds. It is part of ``make signoff``.

Metal change of release 1.3
---------------------------

Release 1.3 makes ``CTRL.HALT`` and revision 0x02 with spares and routing
alone, on the final top of release 1.2. The tile, the pins, the outline,
every placed cell and filler and the power grid are those of 1.2.

* The RTL and testbench changes are patches in ``eco/`` that make applies to
  a copy under ``build/metal/source``, so ``rtl/``, ``tb/`` and the 1.2
  configurations still build and judge 1.2. The copy is synthesized by the
  top's own flow, and ``make metal-cones`` lists the registers whose next
  state differs from 1.2's netlist (eco/ddbp_metal_cones.tsv): the read data
  bits 0 to 2, ``view_tready``, and the new ``HALT`` with a cone of 14 cells.
* The change starts only from databases equal by SHA-1 to those of 1.2's
  release run (runs/release-1.2.rst).
* eco/ddbp_metal.eco is the change as a gate-level netlist over named spares,
  one gate a line, and the record that ``make check-spares`` reads. The
  metal stage (flow/ddbp/metal.tcl) applies it and routes the nets whose
  pins changed again, with every other wire kept where the router allows.

.. list-table::
   :header-rows: 1

   * - function
     - cluster
     - spares
   * - next state of ``HALT`` and its flop
     - ``spare_regfile_0``
     - 3 inverters, NOR2, OAI22, AOI22 and an SDFHx1
   * - ``CTRL[2]`` in the read data
     - ``spare_regfile_0``
     - NOR2 (two), NAND2, AND2 and OR2
   * - header hold in front of the intake's enable
     - ``spare_regfile_1``
     - NAND2 (two), NOR2 (two) and OR2
   * - revision 0x02
     - ``spare_revision_0`` and ``_1``
     - bit 0 moves to its TIELO and bit 1 to its TIEHI

The header hold gates the intake's copy of ``ENABLE`` where it leaves the
register file, about 20 um from the intake's first cell that reads it, so no
hop of the change is longer than about 25 um and no strong driver is used.
The change uses 17 of the top's 456 spare gates and flops (19 clusters of
24) and leaves 439, 56 of them flops.

1 GHz grade of release 1.4
--------------------------

Release 1.4 adds a second speed grade, which runs at 1.0 GHz at SS 0.63 V
100 C. It is built as levels of its own from exactly the RTL that the metal
change of 1.3 synthesizes (``rtl/`` with eco/halt_rtl.patch, in the copy
under ``build/metal/source``), and judged by 1.3's testbench with
eco/halt_tb.patch. Its function, registers and ``ID`` (0x0DDB0002) are
those of 1.3, and the 900 MHz levels keep their own settings and build as
before.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
   * - ``ddbp_tile_1g``
     - ``ddbp_tile``
     - 8, all R0
   * - ``ddbp_1g``
     - ``ddbp``
     - 1

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``clk``
     - port ``clk``
     - 1.000 ns (1 GHz)
     - ``func``
   * - ``lite_clk``
     - ``clk`` through the clock gate enabled by ``lite_phase`` after one
       register; edges 1, 2 and 5 of ``clk``
     - 2.000 ns (500 MHz)
     - ``func``
   * - ``clk``
     - port ``clk``
     - 10 ns (100 MHz)
     - ``shift``

``lite_phase`` marks every second core edge exactly as at 900 MHz, since
the RTL is unchanged, so the lite clock runs at 500 MHz instead of 450 MHz.
Uncertainty, derates and every port budget of the block keep their absolute
values (Timing).

A flight between a top register and a tile register may take 60% of the
period at SS after placement. The grade keeps the tile's input and output
budgets at 600 ps, which at 1.0 ns equal that limit, and what is left inside
the tile from its pin register is the period less the budget:

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz (1.3)
     - 1 GHz (1.4)
   * - period
     - 1,111 ps
     - 1,000 ps
   * - flight limit, 60% of the period
     - 666.6 ps
     - 600 ps
   * - tile input and output budget
     - 600 ps
     - 600 ps
   * - left inside the tile
     - 511 ps
     - 400 ps

The grade's flow constraints put a second clock, ``shift_clk`` at 10 ns, on
the ``clk`` port, physically exclusive with ``clk`` (and with ``lite_clk``
at the top), and time ``scan_en`` and ``test_mode`` against it alone with
the budgets of 1.3. Both sign-off modes hold the two ports constant in
``func``, and timed at the core period they were the top's whole WNS at
900 MHz. They stay free and keep their hold checks. The tree builder stops
on two clocks at one port (CTS-0114), so the grade's tree hooks delete
``shift_clk`` before clock tree synthesis, and the clock hook's second read
of the constraints brings it back. The sign-off constraints hold both ports
by case analysis, as in 1.3.

The grade's top keeps the three copies of the window and geometry
registers, one for each arm, 468 registers against the single set of 156 in
the netlists of 1.0 to 1.3. The frontend writes each arm array as a small
memory, so a synthesis hook (flow/ddbp_1g/arms.tcl) maps those memories to
flops and keeps them, since flops with the same inputs would otherwise be
merged. After global placement each copy is moved into its own arm's
channel at the top's slot (flow/ddbp_1g/arms_place.tcl), before the chains
are stitched: the upper arm's into a 40 um strip of the upper channel over
the middle of the slot, the lower arms' into 40 um strips of the lower
channel at the slot's left and right ends, where their channels begin. The
tiles' buses already fill the lower channel beside the slot, so the strips
stay inside the slot's width.

IR analysis assumes 6.7 mW for each SRAM macro, the 6 mW of 900 MHz scaled
to 1 GHz, with the same split of 0.6% in the tile and 1.4% at the top and a
sum within 2%. The power goals are 57.5 mW a tile and 470 mW for the block,
1.1's goals of 52 and 425 mW at the same energy a view (57.8 and 472 mW at
1 GHz), rounded down. The other limits are those of 1.3: SLVT at most 28%,
the tile's starting utilization 54% +/- 1, channels of at most 12 um, 1,100
cycles a view, no banned cell, and the spare pool of 1.2 at both levels,
with the revision ties reading 0x02 from synthesis on.

RTL freeze
----------

The RTL is frozen at commit a076518, the last change to ``rtl/``. Both
levels were built from it to GDS and taken through a whole sign-off run, and
none of the open items calls for an RTL change. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

Release 1.1 changes the SRAM wrapper alone, for the power report above: the
SRAM clock pins took 39% of the block's power on the workload. The wrapper
gained a clock gate on each port and an assertion that each port clock edge
comes with the port's enable or ``scan_en``, and the lanes pass ``scan_en``
to it. The function, the throughput (1,042 cycles a view) and the tile's pins
are those of release 1.0.

Release 1.2 adds the wrapper ``ddbp_revision``, which drives ``ID[7:0]``
from tie cells that a metal change can swap, and the register file reads it.
The review of the release's plan asked for it, because a metal fix must be
able to change the revision that software reads. ``ID`` still reads
0x0DDB0001, and the function, the throughput and the tile's pins are those
of release 1.1.

Release 1.3 adds ``CTRL.HALT`` and makes the revision 0x02, as patches in
``eco/`` that are made in metal alone (Metal change of release 1.3). The
review of the release's plan gave its reasons: firmware that finds an error
has usually fed further views into the block, and the spare pool of 1.2 had
not yet been shown to take a change. ``rtl/`` itself is unchanged.

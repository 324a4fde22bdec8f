Backprojector: ports and registers
===================================

This note gives what is seen at the ports of ``ddbp`` and ``ddbp_tile`` and in
the registers, with the outcome wherever two requests meet on one address or
resource. Arithmetic, formats and view rules are in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``lite_phase``
     - in
     - 1
     - ``clk``
     - high one core cycle ahead of each lite edge
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``lite_clk``
     - AXI4-Lite reset, synchronous, active low
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - ``lite_clk``
     - write address
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``lite_clk``
     - write data
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``lite_clk``
     - write response, always OKAY
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - ``lite_clk``
     - read address
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``lite_clk``
     - read data, always OKAY
   * - ``view_tdata``, ``view_tvalid``, ``view_tready``, ``view_tlast``
     - in, in, out, in
     - 64, 1, 1, 1
     - ``clk``
     - view stream
   * - ``patch_tdata``, ``patch_tvalid``, ``patch_tready``, ``patch_tlast``
     - out, out, in, out
     - 64, 1, 1, 1
     - ``clk``
     - patch stream
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - ``clk``
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32, 32
     - ``clk``
     - scan chain ends; ``scan_out`` is 0 in the RTL, before insertion

Both streams follow AXI4-Stream: a beat moves at a core edge where TVALID and
TREADY are both high, and an output beat holds its data until it moves.

View stream
-----------

A view is 67 beats with TLAST on beat 66 only.

.. list-table::
   :header-rows: 1

   * - beat
     - contents
   * - 0
     - [15:0] view number, [16] first view of a patch, [17] last view of a
       patch, [47:32] ``b[128]``, other bits ignored
   * - 1
     - [31:0] ``u0``, [63:32] ``du_row``
   * - 2
     - [31:0] ``du_col``, [63:32] ``dstep``
   * - 3 + i, i = 0 to 63
     - [15:0] ``b[2i]``, [31:16] ``s[2i]``, [47:32] ``b[2i+1]``,
       [63:48] ``s[2i+1]``

``view_tready`` is a register. For a header beat (beat 0) it is high exactly
when ``CTRL.ENABLE`` is 1, ``CTRL.HALT`` does not hold headers back (below),
no view or patch action is waiting to start, no TLAST has moved at either of
the two edges before, and the block is out of reset. Beats 1 to 66 of a view,
and beats that the intake discards after a missing TLAST, are accepted
whenever they are offered. Gaps in ``view_tvalid`` are allowed anywhere.

Patch stream
------------

``patch_tdata`` carries voxels ``2j`` and ``2j + 1`` of a row in beat ``j``
([31:0] and [63:32]), rows 0 to ``32 x LANES - 1`` in order, and
``patch_tlast`` is high on the last beat of the patch only, and low from
reset until the first beat. The drain can
hold ``patch_tvalid`` high while ``patch_tready`` is low for any time, and
loses no beat.

Registers
---------

The AXI4-Lite address is 12 bits, and bits 1:0 are ignored. Unmapped
addresses read 0 and ignore writes. WSTRB selects the bytes of a write.
Bits that no field names read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0DDB0002
     - [31:8] block identifier (0x0DDB00), [7:0] revision (0x02 in
       release 1.3, 0x01 in release 1.2, changed only by a metal change)
   * - 0x004
     - ``CONFIG``
     - RO
     - -
     - [3:0] tiles (8), [7:4] ``LANES``, [15:8] rows (``32 x LANES``)
   * - 0x008
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``ENABLE``: header beats are accepted only while 1;
       [1] ``CLEAR``: writing 1 clears the event counters, reads 0;
       [2] ``HALT``: while 1, any set ``ERROR`` bit holds header beats
       back (release 1.3; reset 0);
       [31:3] read 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] view running, [1] patch open, until its drain starts, [2] drain
       running, until its last beat has moved, [3] view or patch action
       waiting
   * - 0x010
     - ``ERROR``
     - W1C
     - 0
     - [0] ``EARLY``, [1] ``MISSING``, [2] ``HEADER``, [3] ``FIRST_OPEN``
   * - 0x014
     - ``DROPPED``
     - RO
     - 0
     - views dropped, 32 bits, wrapping
   * - 0x018
     - ``VIEWS``
     - RO
     - 0
     - views finished in every tile, 32 bits, wrapping
   * - 0x01C
     - ``PATCHES``
     - RO
     - 0
     - patches whose last beat has moved, 32 bits, wrapping
   * - 0x020
     - ``LAST_VIEW``
     - RO
     - 0
     - [15:0] view number of the view that started last

``CTRL`` is held on ``lite_clk`` and reset by ``s_axil_aresetn``. ``STATUS``,
``ERROR``, the counters and ``LAST_VIEW`` are held on ``clk`` and reset by
``rst_n``. ``CTRL.HALT`` is held on ``clk`` but loads only at core edges that
are also lite edges, and only from the lite reset and ``CTRL`` writes, so it
behaves exactly as a ``CTRL`` bit on ``lite_clk``: it is cleared by
``s_axil_aresetn`` and keeps its value through a core reset.

``DROPPED``, ``EARLY`` and ``MISSING`` change at the edge after the beat
where the view is dropped, ``HEADER`` four edges after beat 2, and
``PATCHES`` at the edge where the patch's last beat moves.

``ID`` reads 0x0DDB0002 in both speed grades, 900 MHz and 1 GHz, because
the revision names the function that software sees, which the grades share.
The chip's part number tells the grades apart.

Header hold
-----------

Release 1.3 adds ``CTRL.HALT``, because firmware that finds an error has
usually fed further views into the block by then. While ``HALT`` is 1 and
any ``ERROR`` bit is set, no header beat is accepted, exactly as when
``ENABLE`` is 0. A view whose header was already accepted is received to its
end and handled as before, and so are the beats that the intake discards
after a missing TLAST.

* A view that raises ``EARLY``, ``MISSING`` or ``HEADER`` holds back the
  header that follows it. The failing view is therefore the first view sent
  after the later of the view that ``LAST_VIEW`` names and the previous
  failing view, and ``DROPPED`` has counted it.
  Beats discarded after a missing TLAST are not a view and are not counted.
* ``FIRST_OPEN`` is set while the flagged view still waits to start, so a
  read at once gives the previous view in ``LAST_VIEW`` and ``STATUS[3]``
  set. Once the open patch has drained, the flagged view starts and
  ``LAST_VIEW`` names it.
* Writing 1 to every set ``ERROR`` bit, or writing ``HALT`` = 0, lets header
  beats in again with the timing of setting ``ENABLE`` (below).

With ``HALT`` = 0 the block behaves bit for bit as release 1.2.

AXI4-Lite timing
----------------

Edges here are lite edges. Every handshake output is a register.

* ``AWREADY`` is high while the write-address holding register is empty and
  ``BVALID`` is low, and ``WREADY`` likewise for the write-data register. The
  two can be accepted at different edges in either order.
* At the lite edge after both are held, the write takes effect and ``BVALID``
  rises. ``BVALID`` falls at the edge where ``BREADY`` is high, and the ready
  outputs can rise after that edge.
* ``ARREADY`` is high while the read-address holding register is empty and
  ``RVALID`` is low. At the lite edge after a read address is accepted,
  ``RDATA`` takes the register's value as it stands before that edge, and
  ``RVALID`` rises. ``RVALID`` falls at the edge where ``RREADY`` is high.
* A read and a write run independently.
* A write to a register held on ``clk`` takes effect at the same core edge
  as any other write (the lite edge where ``BVALID`` rises), and a read of one
  takes its value as of that core edge, like any other read.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - read and write of one register, both accepted at one lite edge
     - the read returns the old value; the write's effect is seen by a read
       whose address is accepted at the edge where ``BVALID`` rises, or later
   * - write of 1 to an ``ERROR`` bit and a new error of that kind at the
       same core edge
     - the bit stays set
   * - ``CTRL.CLEAR`` and a counted event at the same core edge
     - the counter ends at 1: the clear acts first
   * - ``CTRL.ENABLE`` cleared by a write whose ``BVALID`` rises at core edge
       W
     - a header beat can still be accepted at edge W+1, and none from W+2 on;
       a view whose header was accepted is received to its end
   * - ``ERROR`` cleared, or ``CTRL.HALT`` cleared, by a write whose
       ``BVALID`` rises at core edge W, with ``HALT`` holding headers back
     - a header beat is accepted from edge W+2 on, as soon as nothing else
       holds it back, as after ``ENABLE`` is set at W
   * - ``CTRL.HALT`` set by a write whose ``BVALID`` rises at core edge W
       while an ``ERROR`` bit is set
     - as for ``ENABLE`` cleared at W: a header beat can still be accepted at
       W+1, and none from W+2 on
   * - write of 1 to a set ``ERROR`` bit and a new error of that kind at the
       same core edge, with ``HALT`` = 1
     - the bit stays set and headers stay held back
   * - ``CTRL`` write of ``HALT`` and a core reset
     - the write takes effect at its lite edge as in any other cycle, and
       ``HALT`` keeps its value through the core reset
   * - register write while a view runs
     - takes effect at once; ``ENABLE`` and ``HALT`` act only at the next
       header
   * - a window half written while the other is read
     - never the same half: the intake writes only the half that no running
       view reads, and a loaded view keeps its half until it has finished
   * - bank read-modify-write against a drain read
     - never at the same time: a drain starts after every lane has made its
       last bank write, and a view that follows a drain starts after the
       drain's last bank read
   * - two closes on one bank word in flight together
     - both halves are updated; a close whose word is in flight reuses the
       earlier read and does not read again, so a word is never read and
       written in one cycle
   * - a view arriving during a drain
     - it is received into the free half and waits; it starts after the drain
       has read every bank word, and ``view_tready`` stays low for the next
       header until it starts
   * - a view dropped while another view runs
     - the running view is not affected; the dropped view's half is free again
   * - a dropped view's first or last flag
     - leaves a patch action, taken in order after the running view, which
       drains an open patch

Tile ports
----------

``ddbp_tile`` has all its ports on its bottom edge. Every ``rst_n``,
``tile_id``, ``bc_``, ``geo_``, ``seq_`` and ``drn_`` bit is registered in the
tile next to its pin,
and every output comes from a register. ``clk``, ``scan_en`` and
``test_mode`` go to buffer trees without a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's pipeline
   * - ``tile_id``
     - in
     - 3
     - tile number, tied at the top
   * - ``bc_valid``, ``bc_addr``, ``bc_data``
     - in
     - 1, 7, 64
     - window write to every lane: ``bc_addr[6]`` is the half, [5:0] the word
   * - ``geo_valid``, ``geo_row``, ``geo_start``, ``geo_step``, ``geo_inv``,
       ``geo_reverse``
     - in
     - 1, 7, 31, 20, 24, 1
     - one row's geometry for the next view; ``geo_row`` is the patch row
   * - ``seq_start``, ``seq_half``, ``seq_first``, ``seq_b128``
     - in
     - 1, 1, 1, 16
     - view start pulse, its window half, no patch open (write without
       reading), and ``b[128]``
   * - ``seq_done``
     - out
     - 1
     - every lane idle, with its last bank write made; high after the second
       edge that samples ``rst_n`` low
   * - ``drn_valid``, ``drn_row``, ``drn_word``
     - in
     - 1, 7, 6
     - drain read of patch row ``drn_row``, beat ``drn_word``
   * - ``drn_data``
     - out
     - 64
     - the addressed word, zero unless this tile holds the row
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chain ends; ``scan_out`` is 0 in the RTL

Tile timing, counted in core edges from the edge at which the top's register
drives a request:

* ``bc_``: the tile registers the word at edge 1 and the window SRAMs write
  it at edge 2. The top drives a view's last window word at least one edge
  before its ``seq_start``.
* ``geo_``: registered at edge 1, held in the lane's next-view row registers
  from edge 2. The lane copies them to its current rows at view start, so the
  geometry unit writes a view's rows only after that view's predecessor has
  started, and at least 3 edges after the top drives ``seq_start``. The top
  drives a view's last geometry row at least one edge before its
  ``seq_start``.
* ``seq_start``: registered at edge 1; the lanes start at edge 2, and
  ``seq_done`` is low after edge 3 at the latest. The sequencer ignores
  ``seq_done`` for 6 cycles after it drives ``seq_start``.
* ``drn_``: registered at edge 1, the bank is read at edge 2, and ``drn_data``
  holds the word after edge 3. The top registers the OR of all tiles'
  ``drn_data`` at edge 4.

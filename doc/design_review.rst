Design review
=============

The plan was reviewed twice by reading alone, against the requirements and
the kit's LEF and Liberty, and its changes for release 1.1 (a clock gate on
every SRAM port) and release 1.2 (spare cells and a revision field) were
reviewed in the same way before their RTL was written. Each finding below
has a failing case that was worked through by hand, the fix now in the
specification, and the test or run that covers it. Every bench run named below passes on the RTL in the
sign-off bench check, and the last column says where a run is still to come.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``scan_en`` registered at the tile pins, the tile's copy rises a
       cycle late and, being a scan flop itself, then loads chain data, so the
       tile's scan enable follows the shifted pattern
     - high
     - ``clk``, ``scan_en`` and ``test_mode`` go to buffer trees without a
       register, and the scan ends are the chain ends
     - scan shift simulation through every chain (``make
       ddbp_tile-scan-shift``, ``make ddbp-scan-shift``): passes on the tile
       after the tree and on the placed top with all 32 chains (883 to 885
       stages), and fails on a copy with one chain broken
   * - R2
     - With 80 x 112 um tiles and 12 um channels the notch was 276 x 112 um
       against a quarter of 270 x 124 um, and the view pins met the side of a
       tile
     - high
     - slots of a tile plus 6 um at each side and a 12 um channel under each
       row give 552 x 248 um with an exact 276 x 124 um notch, and the stream
       pins land in the margins at the inner corner
     - the top's floorplan stage, run in CI, stops on an outline that is not
       the rectangle less its upper-right quarter and on stream pins off the
       inner edges; the top's global route is not run yet
   * - R3
     - After reset the lanes are idle, so a lane gate that also stopped the
       SRAM clocks lost the first view's window words and every drain read
     - high
     - the lane gate covers only the stepper to read-modify-write pipeline;
       SRAM clocks and the pin registers run with their traffic
     - bench runs ``reset_core`` and ``workload`` check the first view after
       each reset and every drained patch, in RTL and at gate level
   * - R4
     - ``du_col`` = cos 30 degrees in Q16.8 puts a row's last boundary 38 LSB
       off, and a ``dstep`` of 0.001 cell codes as 0, putting row 63 8 cells
       off
     - high
     - ``u0``, ``du_row``, ``du_col`` in Q16.16 and ``dstep`` in Q8.24,
       stepping at that precision and rounding only at the compare
     - model test against exact integer arithmetic over the legal range
       (``make model-check``): 753 headers, worst error 0.75 step
   * - R5
     - A dropped first view lets the next views add onto the last patch; a
       dropped last view starts no drain, and the next first view overwrites
       a patch never sent
     - medium
     - the sequencer's patch-open bit, fresh writes with no patch open, and a
       first flag with a patch open drains it first and sets ``FIRST_OPEN``
     - bench run ``malformed``
   * - R6
     - A projection of the size from placement alone leaves out about 4,300
       hold buffers and the tree a tile, and could pick ``LANES`` = 3 where 2
       is right
     - medium
     - ``LANES`` is chosen from a trial tile taken through the tree and hold
       repair; window masks tied and bank masks from two nets
     - trial tile run tile-cts-2: 26,011 cells, ``LANES`` = 2
   * - R7
     - At a step of two cells, voxel ``2j`` closes 3 cycles before ``2j+1``,
       so the second close reads word ``j`` at the edge where the first
       writes it
     - medium
     - the SRAM model returns X on a same-cycle read and write of one word,
       and a close whose word is in flight reuses that read
     - bench run ``steep`` with a two-cell step on the detector grid, and
       the assertion in ``ddbp_sram_2p``
   * - R8
     - A one-cycle core event on a core edge that is also a lite edge has
       ended before the next lite edge, so a counter on ``lite_clk`` lost half
       of them
     - medium
     - counters and sticky bits are on ``clk`` and read through the register
       file
     - bench run ``axil`` raises events in both core cycles of a lite period
   * - R9
     - With ``scan_en`` held at 1 in shift, every clock gate's test enable is
       tied high and OpenSTA passes no edge, so shift hold is never repaired
       in the flow
     - medium
     - the flow's SDC leaves ``scan_en`` and ``test_mode`` free; the sign-off
       SDCs hold them per mode
     - ``signoff run`` in ``shift`` at FF (first full pass)
   * - R10
     - One SRAM draws 8.6 mA; a tile strap over a column drops about 1.3% at
       5 um from the nearest top strap, which neither level's run sees
     - medium
     - a VDD and a VSS M7 strap over every SRAM column, and the tile's IR fed
       where those straps land
     - tile and top IR runs with those sources, and the IR sum script. The
       first full pass showed the drop where SRAM current enters the tile
       (0.741% against the 0.6% share). With three M7 pairs over each SRAM
       column and the tile's M6 at 2.7 um, the tile's IR check reads 0.41%
       for VDD and 0.37% for VSS (runs/ir-grid.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The lane gate opened only at view start, so lane flops, which have no
       reset pin, got no edge during reset and the first view started from
       random state
     - high
     - the lane gate is also open while the tile's registered reset is
       asserted, and the minimum ``rst_n`` length counts the pipeline and
       the clearing edge
     - gate-level runs of every bench run from random starts (``gatesim``),
       each beginning with ``rst_n`` at its minimum length
   * - S2
     - A last view dropped for a missing TLAST drained nothing, and the
       discard that followed removed the next patch's first view, so two
       patches merged or one was never sent
     - medium
     - a dropped view still acts on its first and last flags, and the intake
       discards through the next TLAST after a missing one
     - bench run ``malformed``
   * - S3
     - Fraction and voxel formats were open; a pure 16-bit fraction wraps an
       overlap of 1.004, and a 16 x 16 product fills 32 bits, so a second
       full-scale view wraps the voxel
     - medium
     - fraction in Q1.15 with saturation, contribution rounded to Q16.8, voxel
       in Q24.8 saturating, 128 views a patch without saturation
     - bench runs ``steep`` and ``limits`` at full-scale samples, and the
       reference model
   * - S4
     - The top's IR run had no stated load for the tiles and could pass with
       only the top's own cells
     - medium
     - the top's run loads each tile's M6 pins with the current of the
       tile's own run (six SRAMs at 6 mW and its logic)
     - top IR run, in which each tile counts with the 74.0 mW of its own
       run, and the IR sum script. Both were over their limits in the first
       full pass. With M8 and M9 at 1.8 um every 6 um the top's IR check
       reads 1.08% for VDD and 1.04% for VSS (runs/ir-grid.rst)

Release 1.1 review
------------------

The reviewers of the change had the requirements, the changed plan, the
specification of release 1.0 and its signed-off figures. They recomputed the
power budget from the SRAM Liberty (2.42 mW for each clock pin at 900 MHz,
charged on every edge) and the enabled share of each port, and the timing of
a gated SRAM clock from the kit's ICG and SRAM Liberty at SS and FF. They
found no fault in the function: a gate withholds only edges at which its port
is idle, and no access waits for a clock. The covering runs were made on
the first build of release 1.1 (runs/release-1.1-build.rst). All of them
passed except flat timing (P3), which missed hold at FF by 5.4 ps on a port
register while it counted the port budgets from a register inside a tile.
Counted from the top's own registers, as the plan and the top's sign-off
count them, it passes on the same build with hold at +4.3 ps. The release
run of 1.1 (runs/release-1.1.rst, run 2) made every covering run again on
its own build, whose top has the latches' own clock buffers, and all of them
passed there, flat timing with hold at +4.8 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Full gating gives about 49 mW a tile and 400 mW for the block, while
       gating the four bank ports alone gives 57.7 and 467 mW, inside the
       first goals of 58 and 470 mW, so the goals passed with every window
       gate missing
     - high
     - goals of 52 mW a tile and 425 mW for the block, and an own check that
       holds each SRAM to its measured access share
     - ``make check-macro-power`` on the tile's sign-off power report, and
       ``make check-macro-power-broken``, which must fail on a gate held
       open and on an SRAM clock pin taken off its gate
   * - P2
     - The SRAM Liberty charges 1.345 pJ on every clock edge whether or not
       the port is enabled, so most of the saving exists only in that model,
       and a steep row clocks both ports of one bank every cycle for about
       290 ns, 11 mW (15.7 mA) against a workload average near 7 mW
     - high
     - the specification, README and integration notes call the saving an
       estimate on that Liberty, the integration notes keep the worst-case
       SRAM current of release 1.0, and the grid is not thinned
     - IR runs of both levels on 1.1 with the grid of 1.0, and ``make
       check-ir-sum``
   * - P3
     - The flat timing of release 1.0 on the updated kit read +23.4 ps at
       ``u_drain.patch_tdata[46]``, which 1.1 does not touch, so a 25 ps
       setup bar would fail before any work
     - medium
     - no setup bar beyond the signed-off limits, which carry 30 ps of
       uncertainty
     - ``make check-flat-timing`` on the updated kit in ``make signoff``
   * - P4
     - A gate held open changes no output, so the locked testbench cannot
       catch its mutant, and an extra testbench does not count in the
       mutant check
     - medium
     - each gate sits in the SRAM wrapper with the port's own enable net as
       its enable, so that no enable logic is added and a fault on that net
       also breaks the access
     - the mutant check with the release bars on the changed RTL before
       routing
   * - P5
     - The requirements give a change of architecture the plan's review
       before design work, and a reading of the RTL afterwards against R3
       alone would have missed P1 and P3
     - medium
     - the changed plan is reviewed before the RTL, with full scope
     - these rows, committed before the RTL of the change
   * - P6
     - An ICGx1 drives one 25 fF SRAM clock pin with 291 ps of slew at SS
       (314 ps with 2 fF of wire), beyond the 227 ps that the SRAM's timing
       tables cover, and OpenSTA limits that slew only at outputs
     - high
     - the tile's clock script sizes every port gate to ICGx3 (101 to 109
       ps of slew, 68 to 72 ps of delay at SS)
     - the tile's clock report after the tree, and sign-off's electrical and
       clock checks of the tile
   * - P7
     - Balanced like a register, a gate puts its SRAM clock pin behind the
       lane registers by its own delay (42 to 44 ps at FF for an ICGx2), so
       hold on the SRAM inputs falls from +5.7 ps to about -40 ps and needs
       0.7k to 2k hold cells in a tile
     - medium
     - each gate is clocked from the input net of the leaf buffer nearest
       its pin and takes that buffer's place. Measured on the first build of
       1.1, the gated SRAM clock pins arrive 22 to 39 ps later at FF than
       the buffered pins of 1.0 (early latency 169 to 197 ps against 147 to
       158 ps), because an ICGx3 is slower than the leaf buffer that it
       replaces, and hold repair covers the difference
     - ``make sram-skew`` at SS and FF (runs/release-1.1-build.rst, SRAM
       clock skew: worst hold into an SRAM +10.3 ps at FF against +9.4 ps in
       1.0), and hold at FF in the tile's sign-off
   * - P8
     - Repair stops at the kit's 320 ps, so a top net that closed at 318.4
       ps in 1.0 lands 14 to 16 ps above the 304 ps goal again on the
       updated kit
     - medium
     - the top's constraints hold every pin to 304 ps (95% of 320 ps) in the
       flow, the closing ECO and sign-off
     - the top's electrical check in sign-off
   * - P9
     - With every window read gate missing the block reads 392.8 + 16 x
       2.01 = 424.99 mW and passes 425 mW, and the tile misses 52 mW by only
       0.45 mW
     - medium
     - the goals are not taken as a check on the gates. The per-SRAM check
       of P1 fails ``make signoff``
     - ``make check-macro-power``
   * - P10
     - A bank read gate enabled by the close strobe (share 0.170) instead of
       the read issued (0.085) keeps the function and both goals, and adds
       27% to that SRAM
     - medium
     - the expected power of each SRAM comes from the share of its own
       enable pins on the workload, with a tolerance that separates such a
       case, and the wrapper asserts that every port clock edge comes with
       the port's enable or ``scan_en``
     - ``make check-macro-power``, and a planted gate held open that must
       fail the sign-off bench (the ``faults`` check)
   * - P11
     - The specification of 1.0 says that the SRAM clock pins are on
       ungated branches
     - low
     - the specification describes the port gates, their enables, their
       test enable and the read data held between enabled edges
     - this specification

Release 1.2 review
------------------

The plan of release 1.2 adds a pool of spare cells at both levels and makes
the low byte of ``ID`` a revision that a metal change can alter. It was
reviewed by reading alone, against the requirements, the plan, the flow
scripts and figures of release 1.1, the sign-off command's notes and the
kit's Liberty. The reviewers recomputed the budgets and found them sound.
About 246 spare cells a tile (about 29 um2, 0.9% of its cell area) leave the
starting utilization, read on the synthesised database, at 54.6%, and the
channels are unchanged. About 31 clocked spare flops a tile cost tens of uW
against 3.6 mW of headroom to 52 mW, and the tile chains grow to about 833
flops. About 19 top clusters of about 3 flops hold a 20-flop fix within
100 um of a unit's worst corner (8 to 12 clusters). The rows below were
written before the RTL and flow of the change, and the last column names the
run that covers each. All of them ran on the first build of 1.2
(runs/release-1.2-build.rst) and again in its release run
(runs/release-1.2.rst), whose final databases equal the first build's.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - OpenDB refuses to connect (ODB-0369) or disconnect (ODB-0370) a pin
       of a dont_touch instance. Both levels' chain scripts connect SI on
       every SDFH, the tree builder reconnects each flop's CLK to a leaf
       buffer, and the top's far-sink move disconnects sinks, so a spare
       flop marked dont_touch at creation stops the build at stitching and
       again in the tree
     - high
     - every spare is wired completely (supplies, ties, chain, clock) before
       it is marked. Spare flops stay free of dont_touch and the inventory
       check guards them, and a later metal change clears dont_touch on the
       spares that it uses
     - both levels built to GDS with the pool and signed off, and ``make
       check-spares`` on the final databases (first build of 1.2,
       runs/release-1.2-build.rst)
   * - S2
     - With one tie cell of a revision bit's pair left with an open output,
       synthesis's ``opt_clean -purge`` and the floorplan's dead-logic
       removal delete it, and the floorplan's tie repair replaces each used
       tie with a new cell at its load. For 0x01 the TIELO of bit 0 and the
       TIEHI of bits 1 to 7 are gone, so no metal change can make 0x02, and
       an inventory of the ``spare_*`` clusters alone would not see it
     - medium
     - the eight bits stay nets into the read path through synthesis, and
       both tie cells of every bit are present after those steps, fixed
       beside the read path and named ``spare_revision_*``. The own check
       fails on a bit that lacks either
     - ``make check-spares`` on the synthesised and the final top, and
       ``make check-spares-broken`` with ``spare_revision_3_high`` removed
       (first build of 1.2)
   * - S3
     - A spare flop created as SDFH with every input tied keeps SE low, so in
       shift it loads D = 0 at every edge and every bit downstream of it
       reads a constant, and both levels' scan shift simulations fail on
       every chain that holds a spare. Wiring CLK, SE and SI as the chain
       needs would instead fail a check of "every input tied"
     - medium
     - a spare flop's CLK is on the ungated clock, SE on ``scan_en``, SI
       and its output in a chain, and only D is tied. The inventory check
       exempts exactly those pins
     - the scan shift simulation of both levels on the final netlists, with
       the spare flops in the chains of 832 or 833 and 892 to 894 (first
       build of 1.2)
   * - S4
     - At SS, 100 um of signal wire is about 19 fF, and at 20 fF the
       Liberty gives rise transitions of 286 to 336 ps for INVx1, NAND2x1
       and AOI22x1 in RVT. The top holds every pin to 304 ps, so a fix that
       leaves its unit for a cluster 100 um away fails ``electrical``, and a
       metal-only change cannot add a buffer. AOI21, OAI21, AOI22 and OAI22
       exist only at x1
     - medium
     - each cluster holds strong drivers (BUFx4 and INVx4 in LVT) for long
       hops, and the specification states that an x1 cell drives only about
       60 um within 304 ps at SS
     - the inventory lists each cluster's drivers (build/spares, first
       build of 1.2). The first metal change (1.3) gives the slew and
       length of each of its hops in ``make metal-record``
       (build/ddbp/metal/nets_slow.tsv): its longest, ``header_enable_n``,
       spans 22.4 um with 31.2 ps of slew at SS, its worst slew is 209.0 ps
       on a net of 16 loads, and sign-off's ``electrical`` passed at
       262.2 ps (runs/release-1.3-build.rst and runs/release-1.3.rst). No
       hop of it was long enough to try a strong driver
   * - S5
     - The mix named XOR2 and XNOR2 at x1, which the kit update bans, and
       BUFx1, AND2x1, OR2x1 and x2 AOI and OAI cells, which the kit does not
       have, so 8 of 24 function and drive pairs were unusable
     - low
     - the mix is named cell by cell from the kit: INVx1, INVx2, BUFx2,
       NAND2x1, NAND2x2, NOR2x1, NOR2x2, AND2x2, OR2x2, AOI21x1, OAI21x1,
       AOI22x1, OAI22x1, XOR2x2 and XNOR2x2, with BUFx4 and INVx4 in LVT as
       drivers and SDFH flops
     - ``make check-banned`` on both final databases (first build of 1.2)

Release 1.3 review
------------------

The plan of release 1.3 makes ``CTRL.HALT`` and revision 0x02 in metal alone
on the final top of release 1.2. It was reviewed by reading alone, against
the requirements, the plan, the RTL of the register file, status unit and
intake, the interface note, the release records of 1.2, the testbench, the
flow's ECO scripts, the sign-off command's notes and the kit's SS Liberty.
The header hold-back was found sound: after a TLAST the intake keeps
``view_tready`` low for two edges and ``ERROR`` is set at the first,
``HEADER`` is known four edges after beat 2, and a new error at the clearing
edge keeps the hold. The change needs about five gates for the ready term,
five or six for the next state of ``HALT``, two or three in the read path
and one SDFHx1, and the register file has 10 clusters (240 cells, 30 flops)
within 100 um. The rows below were written before the patches and flow of
the change. The last column names the run that covers each: the first
build of 1.3 (runs/release-1.3-build.rst), and its release run
(runs/release-1.3.rst), which ran every one of those checks again in one
``make release`` and whose final databases equal the first build's.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The change was planned in ``rtl/``, with the base built from a
       second checkout. The frozen design's RTL and scripts must stay as
       they are so that make rebuilds its database. With 1.3 in ``rtl/``,
       this checkout's flow would build a 1.3 top from synthesis with new
       base layers, the locked testbench and model would no longer match
       (``signoff run --only lock`` fails in CI), and the base would need a
       checkout of d85c6ea
     - medium
     - ``rtl/``, ``tb/``, ``model/`` and the 1.2 configurations stay. The
       RTL and test changes are patches in ``eco/``, applied to a copy under
       ``build/``. The base is this checkout's own 1.2 build, compared by
       SHA-1 with the release record of 1.2. The metal change has its own
       configuration ``ddbp_metal``, whose design file names the copy
     - ``signoff run --only lock,design,bench`` on both top
       configurations in ``make ci`` (passed in a CI rehearsal of the first
       build's commit), and the base check, which passed on the first
       build of 1.3 and in its release run and failed on a copy of the top
       with one byte changed (``make metal-base-broken``,
       runs/release-1.3-build.rst and runs/release-1.3.rst)
   * - M2
     - ``CTRL`` is held on ``lite_clk`` and reset by ``s_axil_aresetn``,
       and a core reset keeps it. With ``HALT`` reset by ``rst_n``, firmware
       that writes 0x5 and recovers with a core reset reads 0x1, a ``CTRL``
       write during a core reset sets ``ENABLE`` and loses ``HALT``, and a
       lite reset alone leaves 0x5 against a reset value of 0x1
     - medium
     - ``HALT`` is a ``clk`` spare flop that loads only at lite edges, with
       ``ENABLE``'s load condition and ``lite_reset_n`` in its D logic, so
       it follows every ``CTRL`` rule
     - bench runs ``reset_core`` (0x5 kept through a core reset at each
       offset from -3 to +3 edges around a ``CTRL`` write, then an ``EARLY``
       view holds the next header) and ``reset_lite`` (0x1 after a lite
       reset with ``HALT`` set), on the patched copy (first build and
       release run of 1.3)
   * - M3
     - The ``axil`` run writes 0xfffffffc and 0xfffffffd to ``CTRL`` and
       expects 0x0 and 0x1, and the testbench's register model gives
       ``CTRL`` as ``ENABLE`` alone, so the 1.3 RTL fails that run at "CTRL
       after ENABLE cleared". The design file already lists twelve runs, the
       most that sign-off accepts, so a new run fails its design check
     - medium
     - the test patch changes those expectations to 0x4 and 0x5, carries
       ``HALT`` in the register model and puts the ``HALT`` cases in the
       existing runs, which are timed against 40 s
     - 1.2's bench with only the ``ID`` change fails on the patched RTL at
       the read of that check, and the patched bench passes all twelve runs
       on the patched RTL in 7.3 s and fails 6 of 15 items on 1.2's (first
       build of 1.3; the release run's bench passed its 15 items again)
   * - M4
     - ``LAST_VIEW`` loads only when a view starts, and a view dropped for
       ``EARLY``, ``MISSING`` or ``HEADER`` never starts. With views 10, 11
       and 12 sent under ``HALT`` and 11 ending at beat 40, ``LAST_VIEW``
       reads 10, ``DROPPED`` counts 1 and 12 waits, while the plan said that
       ``LAST_VIEW`` points at the failing view. ``FIRST_OPEN`` is set while
       the flagged view waits, before it starts
     - medium
     - the specification says that the failing view is the first sent
       after the later of the view that ``LAST_VIEW`` names and the
       previous failing view, that beats discarded after a missing TLAST are
       not counted, and that ``LAST_VIEW`` names a ``FIRST_OPEN`` view once
       it has started
     - bench run ``malformed`` under ``HALT``: views 10, 11 and 12 give
       ``LAST_VIEW`` 10 and ``DROPPED`` up by 1 with 12 held, and a
       ``FIRST_OPEN`` case is read at once and after the drain (first build
       and release run of 1.3)
   * - M5
     - ``detailed_route`` can move untouched wires and clock trunks.
       ``frozen`` compares the clock tree's cells, places and sinks, not its
       wires, and only M8 and M9 are held, so a moved trunk passes it while
       it shifts the balance against the tile clock pins (1.2 ended 4.4 ps
       short of its 15 ps tolerance) and hold at FF (+12.0 ps), which no new
       cell may repair
     - low
     - the run record gives the nets rerouted against the patch's own
       nets, every layer whose wiring changed, and the clock arrival at the
       tile clock pins and port registers before and after. Sign-off's clock
       and hold checks judge the result
     - the before-and-after table of the first build of 1.3
       (runs/release-1.3-build.rst), which ``make metal-record`` in the
       release run (runs/release-1.3.rst) gave again: 12 nets that the
       change did not edit were rerouted, four of them clock nets, and the
       clock arrivals at the tile pins and port registers moved by 0.2 ps
       at most

Release 1.4 review
------------------

Release 1.4 adds a second speed grade at 1.0 GHz, built as the levels
``ddbp_tile_1g`` and ``ddbp_1g`` from exactly the RTL that the metal change
of 1.3 synthesizes and judged by 1.3's testbench (specification, 1 GHz
grade of release 1.4). The rows below come from the flow and figures of 1.3
and from the grade's first trial placement (run tile1g place 1). The
grade's first full build had not been made when they were written, so the
last column says which covering runs are still to come.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The grade and the 900 MHz levels cannot both be rebuilt in one
       session (1.3's release run alone took 4 h 44 min on 15 cores), so a
       change made for the grade in a shared script would alter a 900 MHz
       stage that no run then checks. The grade's first run also has no
       recorded figures, so the release bars have nothing to meet
     - high
     - the grade's settings, constraints and folders are its own. ``make
       check-stage-inputs`` runs in CI and compares the input hash of each
       of the 24 stages of 1.3's release run with the hashes taken on a
       clean clone of 2e7155a. The grade's first full build ends with
       ``signoff run --record``, and its release run follows in a later
       session. The 900 MHz grade keeps its own target, ``make
       release-1.3``, which the release run of 1.4 does not call
     - ``make check-stage-inputs`` (24 of 24 stages as recorded) and
       ``make check-stage-inputs-broken``, which fails as it must on a copy
       with one line added to the tile's placement hook, both in CI. The
       grade's first full build (runs/release-1.4-build.rst) ended with
       ``signoff run --record`` at both levels. Its release run, one
       ``make release`` on a clean clone of 22dd732, gave ``SIGNOFF PASS``
       at both levels with the release bars, ``record`` equal on all 15
       figures of each (runs/release-1.4.rst)
   * - G2
     - A path may stay open at 1.0 ns after every attempt, and the release
       bars, under which nothing may be open, would then stop the grade's
       release run. The tile's worst endpoints lie inside it, out of reach
       of the port budgets: 1.3's placed tile timed at 1.0 ns reads WNS
       -41.7 ps and TNS -1,319.7 ps at SS, worst at
       ``u_weight.product_low[24]`` from ``u_overlap.length[3]``, with the
       stepper at -21.4 ps (``u_stepper.later_start[61]`` from
       ``u_merge.detector_count[0]``)
     - medium
     - after three different well-founded attempts a missed target stays
       in signoff/pending with its best figure and cause. The run is then
       ``make signoff`` without the release bars, the hand-off goes on from
       the best routed database, and the README says that the grade is not
       signed off. The levers include the stepper placed beside the merge.
       An RTL change for the grade needs a reason from a timing report and
       a patch of its own after 1.3's, and keeps the locked bench's function
       and the merge step at one clock
     - the tile's placed timing at 1.0 ns by unit (``make
       ddbp_tile_1g-unit-paths``) before and after each attempt, in the
       record of the grade's trial placement. In run tile1g place 1 the
       grade's tile, whose netlist equals 1.3's cell for cell, placed on
       1.3's floorplan against the 1.0 ns constraints read WNS -10.2 ps
       with one failing endpoint
       (``u_weight.partial_high[22]``, through an INVx1 driving 12 loads),
       and +0.8 ps setup and +9.8 ps hold at SS after the tree and repair.
       With 15 ps of setup and 15% of slew kept in hand by repair, the
       grade's first full build signed the tile off at +30.4 ps of setup
       (runs/release-1.4-build.rst). No target was missed, so nothing
       stands in signoff/pending and no RTL change was made
   * - G3
     - The grade does not fit 1.3's slot as the integration notes give it.
       The lite gate passes every second core edge, so the chip's
       AXI4-Lite fabric must run at 500 MHz instead of 450 MHz, and the
       notes size the grid for 853 mA a rail (597 mW) and 11 mW an SRAM,
       against about 950 mA and 12.2 mW at 1 GHz, about 11% more current
     - medium
     - the specification and the grade's integration notes give the
       500 MHz lite clock with ``lite_phase`` and the grid's worst case at
       1 GHz. The grade claims 1.3's outline, pins and pin order
     - the integration figures recomputed from the grade's own power runs
       in its first full build (54.04 mW a tile, 7.26 mW for the top's own
       cells): 12.2 mW an SRAM, 666 mW and 952 mA a rail for the block, 11.6%
       more than 1.3
   * - G4
     - The spare check expects revision 0x01 before the metal change and
       reads 1.3's change record after it. The grade's revision ties read
       0x02 from synthesis on and the grade has no metal change, so the
       check would fail on every database of the grade
     - low
     - the spare check takes the expected revision as a setting and runs
       without a record for the grade. The metal base and record checks
       are not in the grade's list of own checks
     - ``make check-spares-1g`` in the first full build:
       ``SPARES PASS ddbp: 19 clusters, 510 cells, 8 revision bits,
       revision 0x02``, with 0x02 read on the placed and final tops and the
       tile's 260 cells in place; ``make check-spares-1g-broken`` caught all
       six broken copies
   * - G5
     - The flow's constraints time ``scan_en`` and ``test_mode`` at the
       core period. Their paths into the far tiles were the top's whole WNS
       at 900 MHz (-25.9 ps placed, -91.1 ps after the tree), and the
       placed figure would be about -137 ps at 1.0 ns, 111 ps less, while
       both sign-off modes hold the two ports constant in ``func``
     - medium
     - the grade's flow constraints put a second clock ``shift_clk``
       (10 ns) on the ``clk`` port, physically exclusive with ``clk`` (and
       ``lite_clk`` at the top), and time ``scan_en`` and ``test_mode``
       against it alone, with their hold checks kept. The tree builder
       stops on two clocks at one port (CTS-0114), so the grade's tree
       hooks delete ``shift_clk`` before clock tree synthesis, and the
       clock hook's second read of the constraints brings it back. The
       sign-off constraints hold both ports by case analysis as in 1.3
     - the top's placed timing at 1.0 ns against the placed tile's views
       (run top1g place 2): WNS +51.7 ps and TNS 0 at SS, the worst
       register paths ``u_drain.patch_tdata[*]`` from ``patch_tready`` at
       +60 ps. The same database with the test ports in ``clk`` at the core
       period reads -797.2 ps at ``g_tile[7].u_tile/scan_en``, since
       neither level buffers those nets for speed any more (record of the
       grade's trial placement)

Findings of this work
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - ``view_tready`` low "from the first cycle the port register sees
       reset" needs the reset before a register, which "no logic between a
       port and its register" forbids
     - low
     - ``view_tready`` and ``patch_tvalid`` take ``rst_n`` into their own
       register, like the reset port register, and the stream ready inputs
       feed only register enables
     - bench run ``reset_core``
   * - W2
     - A write from ``lite_clk`` to a bit held on ``clk`` lasts two core
       cycles, so a clear and a same-cycle event had no defined order
     - low
     - such a write acts exactly at the core edge that is the lite edge where
       ``BVALID`` rises, found from the registered ``lite_phase``; a clear
       acts before a same-edge count
     - bench run ``axil``
   * - W3
     - The RTL keeps one copy of the broadcast and geometry registers for
       each arm, but the synthesised netlists of 1.0, 1.1 and 1.2 hold one
       set of 156 registers (``arm_*[0][...]``) that drives all eight tiles,
       since the keep attribute on the block does not reach the registers
     - low
     - none in 1.2, whose RTL changes only for the revision, and none in
       1.3, which changes metal alone. It stays open. The specification
       says what is built, and the arm clusters of the spare pool sit in
       each arm's channel instead of beside copy registers. The 1.4 grade
       keeps the three copies by a synthesis setting
     - the top's flight paths in its placement report and the sign-off's
       slack check. The 1.4 grade keeps three sets of 156 registers, each
       in its own arm's channel, with flights of 291.6 to 394.4 ps against
       600 ps at placement, and its first full build passed the top's slack
       check (runs/release-1.4-build.rst), which closes the row for the 1
       GHz grade

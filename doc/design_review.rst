Design review
=============

The plan was reviewed before design work by reading only, in two rounds, and
the outline that the synthesized size gave was reviewed again at RTL freeze.
Each row gives a failing case that the review worked through, its severity,
the fix now in the specification, and the test or run that covers it.
Severity is serious (S), moderate (M) or minor (m). A bench run is named by
its ``+test`` argument in ``tb/channelizer_tb.sv``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 5 30 25

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R1
     - The plan kept outputs 8 to 31 of the 32-point inverse FFT. With real
       weights the channel filter is zero-phase and reaches 4 output samples
       either side, so an impulse at input ``192k + 8`` shows as a false echo
       in block ``k``'s outputs 29 to 31.
     - S
     - Outputs 4 to 27 are kept (:doc:`interface`, "Overlap drop and
       output").
     - Bench ``impulse`` (an impulse in each of the last 64 samples of a
       block, against the model) and ``tone``; model test of the
       overlap-save property
   * - R2
     - A datapath clock gate that closes at the 128th bank read leaves about
       43 samples inside the inverse FFT, and after the last block they never
       leave.
     - M
     - The read-side gate stays open until the last sample has left; the
       capture side has its own gate over the bin window.
     - Bench ``drain`` (input stopped after one block, all 96 transfers of
       each stream checked)
   * - R3
     - Each FIFO pointer was reset only by its own domain. A digitizer reset
       with write pointer 9 and read pointer 7 shows an occupancy of 25, and
       23 stale samples enter the next block.
     - S
     - Either reset clears both pointers, the far side through a
       synchronizer. The write side writes only while the core side reports
       itself alive, and the write pointer reaches the core one stage later
       than the digitizer's alive flag, so a pointer jump is never read.
     - Bench ``reset_dig`` and ``reset_core`` (each reset alone in
       mid-traffic, first blocks after the reset against the model)
   * - R4
     - The partitions' reset register is a scan flop, so a 0 shifted through
       it resets all four partitions and wipes their chains.
     - S
     - In ``scan_mode`` the partitions' ``rst_n`` comes from the ``rst_n``
       port through a mux after that register.
     - Scan shift simulation through every chain (``make scan-shift`` in run
       ``channelizer_route_6``: 88 chains and 19,216 flops pass, and the
       partitions' reset register carries both 0 and 1)
   * - R5
     - A core reset alone clears a partition with an AXI read pending, so
       RVALID never rises. A request forwarded in the release cycle reaches a
       partition that leaves reset one cycle later.
     - S
     - The slave sees ``STATUS.CORE_RESET`` from the first core cycle of the
       reset until one cycle after the partitions leave it, and accepts no
       core-domain access meanwhile. An access already accepted ends with
       SLVERR and has no effect.
     - Bench ``reset_core``
   * - R6
     - With asynchronous assertion, an AXI reset just before a core edge can
       leave a weight write half cleared, so the data lands in the page in
       use.
     - S
     - ``rst_n`` and ``s_axi_aresetn`` are asserted and released through
       their synchronizers. ``dig_rst_n`` keeps asynchronous assertion behind
       the FIFO.
     - Bench ``reset_random`` (each related reset in each core cycle of a
       weight write; old or new word, never the wrong page)
   * - R7
     - A response valid for one core cycle between two ``axi_clk`` edges is
       never seen, and a request held for one ``axi_clk`` cycle is seen twice.
     - M
     - Every transfer between the two clocks is a four-phase request and
       acknowledge.
     - Bench ``registers`` (transfers started on both phases of ``axi_clk``,
       each served exactly once)
   * - R8
     - The corridor between the keep-out and the partition column is
       ``0.65 W - 1715`` um. A 1.4:1 outline shrunk around shorter
       partitions puts the keep-out 18 um into them.
     - S
     - The outline script never makes the die narrower than 2,840 um, where
       the corridor reaches 130 um, and spare height stays at the ends of the
       stack. The built die is 4,091.04 um wide, set by the stack's height at
       1.4:1, and its corridor is 944.02 um.
     - The macro script and ``make check-floorplan-final`` refuse a corridor
       under 130 um (``make check-floorplan-test`` fails an outline narrowed
       to 2,611 um), and 944.02 um in run ``channelizer_route_6``
   * - R9
     - The stage budget used a 0.15 ns setup time, but scan flops need 0.34 ns
       at the slow corner. The two-port SRAM read keeps only about 0.5 ns for
       wire and skew.
     - M
     - Budgets restated (7.0 ns of fresh logic a stage) and every SRAM clock
       pin held to 0.2 ns of slew.
     - Placed timing at the aged slow corner with the SRAM read paths
       reported in ``runs/``
   * - R10
     - The top's SRAMs were fed by a Metal5 grid, outside the top's grid
       layers.
     - M
     - TopMetal2 straps cross each SRAM's Metal4 supply pins with stacked
       vias, at least 12 crossings a net for the two-port macro.
     - Grid check at sign-off and ``make current-density``, both passing in
       run ``channelizer_route_6`` (worst 24.3% of the 70% table at the top)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 5 30 25

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - C1
     - Only the forward FFT had a scaling and overflow rule. White noise of
       4,000 rms with a forward shift of 4 gives bins of 4,000 rms, and 16
       weighted bins give 16,000 rms out of an unscaled inverse FFT, so about
       4% of outputs overflow unflagged, and a model that wraps like the RTL
       still passes.
     - S
     - The inverse FFT has a one-bit shift per stage from
       ``CONTROL.IFFT_SHIFT``, with rounding and saturation in every stage
       and in the weighting, and a sticky ``STATUS.OVERFLOW`` per partition.
     - Bench ``overflow`` against the model, which saturates as the
       specification defines
   * - C2
     - ``s_axi_aclk`` comes from the chip's own divider. If it arrives 0.3 ns
       late, a ``core_clk`` to ``axi_clk`` path that just meets hold fails,
       and the chip top cannot see it in the timing abstract.
     - S
     - The specification bounds the offset between the two clock ports, the
       block's SDC adds it to the uncertainty between the two clocks, and
       :doc:`integration` asks the chip top to check it.
     - Sign-off timing of the block with the added uncertainty
   * - C3
     - The datapath used core-domain copies of settings held in ``axi_clk``.
       A core reset alone returned the copies to defaults while readback
       showed the programmed values.
     - M
     - Each datapath setting has one copy, in the core domain, reset only by
       ``rst_n``, read and written through the handshake and refused while
       the core is in reset.
     - Bench ``reset_core`` (settings read back after the reset)
   * - C4
     - An AXI reset withdrew a partition request that the partition still
       held, and its late acknowledge answered the next access.
     - S
     - A target starts an access only while the request is high, so a
       withdrawn request has no effect, and after an AXI reset the slave
       waits until every acknowledge is low.
     - Bench ``reset_axi``
   * - C5
     - A core reset could clear a partition's acknowledge after the write had
       landed, so a completed write was reported as SLVERR, and READY could be
       raised one cycle before the partition entered reset.
     - S
     - Reset warning: the partitions enter reset 4 core cycles after the slave
       can see ``STATUS.CORE_RESET``, and targets start nothing and hold their
       acknowledge in those cycles.
     - Bench ``reset_core`` and ``reset_random``
   * - C6
     - A digitizer reset during a block read could stop the read while the FFT
       ran on, sending a block of 100 real and 156 meaningless samples as
       valid data.
     - S
     - Only the block being collected is abandoned. A block whose read has
       begun is finished, and the buffer's write address runs on across the
       reset so that unread samples are not overwritten.
     - Bench ``reset_dig`` (every block sent is complete and correct)

Outline review at RTL freeze
----------------------------

The outline that the synthesized size gave (partitions of 1,600 x 684.18 um,
a die of 4,091.04 x 2,921.94 um) was read against the requirements, the
specification and :doc:`physical`. Each row below gives what was found and
the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 5 30 25

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - O1
     - The partition was kept 1,600 um wide while its height grew to
       684.18 um, so the stack sets the die height and 1.4:1 its width, and
       the die is 11.95 mm2. The top's own cells and SRAMs (1.09 mm2) fill
       15% of the 7.28 mm2 beside the partition column, and the corridor is
       944 um where 130 um is needed.
     - S
     - A partition about 1,950 um wide at the same 54% is 147 rows, 563 um
       tall, and gives a die of about 3,414 x 2,438 um (8.3 mm2) with a
       154 um corridor. Its two delay-line SRAMs must be stacked, because side
       by side they reach x 1,794 um, past the column's edge at 1,424 um. The
       released outline stands for release 1.0, and the wider outline is the
       next derivative, with its own review, build and sign-off.
     - Run ``channelizer_route_6`` (SIGNOFF PASS at both levels on the
       released outline, die areas of 1,094,688 and 11,953,773 um2 within the
       ``die_area_um2`` goals), and the derivative's own runs
   * - O2
     - The specification's floorplan section still gave the planned
       2,840 x 2,030 um die, 470 um partitions and a keep-out at x 919 to
       1,069 um, y 1,143 to 1,293 um. A monitor placed from it lands about
       440 um west and 535 um south of the built keep-out, on the block's grid
       and wiring.
     - m
     - The section is written from the built outline, with the keep-out box
       x 1,356.86 to 1,506.86 um, y 1,678.16 to 1,828.16 um, and the
       placement of every partition and SRAM.
     - ``make check-floorplan-final`` on run ``channelizer_route_6``
       (keep-out centre 1,431.86, 1,753.16 um)
   * - O3
     - :doc:`physical` still reported the partition of run
       ``channel_group_route_2`` (SIGNOFF OPEN on one SRAM pin), said that
       ``read_registers.tcl`` was not yet run although the partition's
       ``config.mk`` runs it, and gave 76% for a 470 um strip where the
       figure is 79%.
     - m
     - The page gives the routed and signed-off figures of run
       ``channelizer_route_6`` and the read flops as placed.
     - The sign-off reports of run ``channelizer_route_6``

The same review checked the FFT length against the SRAM sizes of the
requirements: 256 points fill the weight memory and the longest delay
line exactly, 512 points do not fit, and 128 points leave every SRAM half
empty or worse for about 114,000 cells. It stays at 256 (see "Cell estimates"
in :doc:`specification`).

Compact outline review
----------------------

The compact outline (partitions of 1,950 x 559.44 um, a die of
3,392.64 x 2,422.98 um) was reviewed by reading only, against the
requirements, the specification, :doc:`physical` and the released
floorplan, pin, grid, clock and constraint scripts. Its figures were derived
from the 3.78 um rows and the margins that the flow uses: 148 rows give a
die of 1.400:1 with the keep-out at x 1,112.42 to 1,262.42 um and
y 1,378.79 to 1,528.79 um and a corridor of 140.14 um. One row less leaves a
corridor of 126.10 um, under the 130 um needed, and one row more a die of
8,323,088 um2, over the area goal. The estimate in O1 (147 rows, 563 um,
a die of 3,414 x 2,438 um) mixed two row counts and is replaced by these
figures. The compact outline has not been built yet, so the checks and
runs named in the last column are still to run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 5 30 25

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - D1
     - The pin script starts the 178 scan pins 30 um east of ``clk``, which
       stands at the corridor's centre. In the compact die the corridor is
       140.14 um wide, so the span reaches the partition column at
       x 1,402.56 um after about 40 um. About 164 scan nets must then leave
       westward through the 41.58 um strip under ``u_group3``, where the
       global router has about 153 tracks across the column's edge. The top
       overflows there, and the detour lengthens the scan input paths into
       ``u_group0``, which gave the top's thinnest setup slack at sign-off in
       release 1.0 (+0.217 ns, ``scan_in[28]``).
     - S
     - In the compact outline the scan pins stand west of ``clk``, between
       the end of the AXI4-Lite span and the clock span (x 1,062.42 to
       1,322.53 um, 260.11 um, about 1.46 um a pin). No top pin lies below
       the partition column, and the compact outline's floorplan check fails
       on any south pin between x 1,402.56 and 3,352.56 um.
     - The compact outline's floorplan check, seen failing on a copy of the
       placed compact top with the released scan span, and the first global
       route of the compact top without overflow: both done in run
       ``compact_floorplan_1`` (160 pins caught; no overflow, the strips at
       the column's ends at the supply's share of 54%)
   * - D2
     - Sign-off names its report folder, its record rows and its pending keys
       after the configuration. With both outlines signed off as
       ``channel_group`` and ``channelizer``, the second partition run empties
       the first one's report. The other outline's top then fails ``levels``
       on the partition's GDS hash and takes its power from the views, and
       ``record`` fails whichever outline was not recorded last, because the
       compact figures lie far outside 2% of the released ones.
     - S
     - Each level keeps one configuration with the outline as a ``[vars]``
       entry (``release`` by default) and a name that carries it
       (``channel_group-compact``, ``channelizer-compact``). A small outline
       file, included beside the locked limits, gives the outline's build
       folder and, for the compact top, its die-area goal of at most
       8,300,000 um2. The top's partition macro reads the partition report of
       its own outline. The locked limits hold for both outlines, so the
       partition stays within 1,094,700 um2.
     - Whole sign-off of both outlines from one commit, each with SIGNOFF
       PASS at both levels and its own rows in ``runs/signoff.csv``
   * - D3
     - The corridor carries every west-edge net of ``u_group0`` and about 96%
       of those of ``u_group1``, whose pins stand level with the keep-out
       (y 1,366 to 1,705 um). That is about 305 nets against about 350
       vertical tracks of the global router, before the TopMetal1 via stacks
       take their share.
     - m
     - The corridor's congestion is read at the first global route of the
       compact top. Above 85% the pins are moved. Since the four instances
       share one abstract, a move of the west pin span moves it in every
       partition.
     - Corridor congestion at the first global route of the compact top,
       given in its run record: run ``compact_floorplan_1``, 74.8% mean and
       90.0% at the 95th percentile, no overflow, so the pins stay
   * - D4
     - The integration notes give the released keep-out box and strap counts.
       In the compact die that box (x 1,356.86 to 1,506.86 um, y 1,678.16 to
       1,828.16 um) lies across the column's edge, over ``u_group1`` and the
       channel above it. The TopMetal2 straps end 80 a net on
       the west and east edges, not 96 and 97, and the TopMetal1 straps 45 a
       net on the north and south edges, not 54.
     - m
     - Each outline has its own integration notes and hand-over note, with its
       own outline, keep-out box, pin spans and strap counts. The hand-over's
       keep-out check reads the box of the outline that it hands over.
     - The compact outline's hand-over, whose keep-out check must find the
       compact box empty, and the keep-out test on each outline
   * - D5
     - The plan put the compact top's density at 1.7 times the released one.
       Its own cells and SRAMs (about 1.09 mm2) fill 32% of the 3.40 mm2
       west of the partition column, 2.1 times the released 15%, and with its
       partitions the top fills 66% of the die. The top's flow keeps
       routability-driven placement off, for the reason that held at 45% of a
       12 mm2 core.
     - m
     - Plan corrected. The compact top is placed routability-driven, and the
       setting is turned off only if its first global route shows that it is
       not needed.
     - The first placement and global route of the compact top, with the
       placer's run time and the overflow given in its run record: run
       ``compact_floorplan_1``, 15 min 47 s of global placement against
       9 min 29 s, no overflow, 12.88% usage; the setting stays on

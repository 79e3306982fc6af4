Specification
=============

The channelizer takes one antenna input as complex 16-bit samples at 80 Msps
and splits it into 16 channels of 5 MHz, each sampled at 10 Msps, so every
channel is oversampled twofold. It is an overlap-save filter bank on IHP
SG13G2, closed at the long-life grade with a 117.5 MHz core clock. The
station processor carries eight of these blocks, one per antenna input.

What you see at the ports and registers, and the exact arithmetic, is given in
:doc:`interface`. This page gives the structure, the clocking, the floorplan
and the sizes and margins that follow from them.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Level
   * - Register the digitizer stream at the west pins and cross it into
       ``core_clk`` through a 16-entry asynchronous FIFO
     - ``sample_fifo``
     - top
   * - Collect samples in a 512-word circular buffer and read each block of
       256 (64 old and 192 new) at one sample a cycle
     - ``overlap_buffer``
     - top
   * - 256-point radix-2\ :sup:`2` FFT, one bin a cycle, bins in
       bit-reversed order
     - ``forward_fft``
     - top
   * - Send each bin to the four partitions in the same cycle
     - ``bin_broadcast``
     - top
   * - Keep the partition's 80 bins in a ping-pong transpose bank
     - ``bin_capture``, ``transpose_bank``
     - partition
   * - Weight each channel's 32 bins by its stored real response
     - ``weight_memory``, ``bin_weighting``
     - partition
   * - 32-point inverse FFT per channel, natural order out
     - ``inverse_fft``
     - partition
   * - Drop 4 samples at each end and send 24 per channel on the stream
     - ``stream_output``
     - partition
   * - AXI4-Lite slave, top registers and the core-domain register targets
     - ``axi_slave``, ``control_registers``
     - top

Channel ``c`` takes bins ``16c - 16`` to ``16c + 15`` (modulo 256), so a
partition that serves channels ``4p`` to ``4p + 3`` needs the 80 bins from
``64p - 16`` to ``64p + 63``. The weights are real, so each channel filter is
zero-phase and reaches 32 input samples (4 output samples) either side of its
centre. Circular and linear convolution agree for outputs 4 to 27 only, and
the 24 samples kept per block cover exactly the 192 new input samples, since
``16 x 24 = 384 = 2 x 192``.

The outputs kept equal linear filtering of the input only if the channel's
impulse response fits within those 32 input samples either side. That is a
property of the prototype response that you load as weights: a tapered
response (Blackman-Harris, for example) keeps the part beyond that span about
88 dB down, while a brick-wall passband does not.

Throughput
----------

A block occupies the forward FFT for 256 core cycles, which is 2.18 us at
117.5 MHz. The 192 new samples of a block take 2.40 us to arrive at 80 Msps, so
the core has about 9% in hand and the FFT idles for about 26 cycles of every
282. The bench reports the FFT's acceptance interval as ``block_cycles`` and
holds it to 256.

Each partition reads its bank one bin a cycle, 128 reads a block, which bounds
its inverse FFT at one sample a cycle. The inverse FFT's delay lines (31
samples) and pipeline keep the read side busy for about 180 cycles from the
first read, so the read-side clock gate stays open from the first read until
the last sample has left. The capture side has its own gate over the bin
window.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain contents
   * - ``core_clk``
     - ``clk``
     - 8.51 ns
     - FIFO read side, overlap buffer, FFT, broadcast, partitions, core-domain
       registers
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 17.02 ns
     - AXI4-Lite slave, ``ID``, ``SCRATCH``, ``STATUS``
   * - ``dig_clk``
     - ``dig_clk``
     - 12.5 ns
     - Digitizer input registers, FIFO write side and storage, drop counter

``axi_clk`` is ``clk`` divided by two outside the block and is synchronous to
it. Transfers between the two are timed by STA, so the two trees are balanced
against each other at the registers that exchange data. Every such transfer is
a request held until the other side acknowledges it, because a pulse of one
core cycle can fall between two ``axi_clk`` edges and a pulse of one
``axi_clk`` cycle is seen by two core edges. The chip's divider may place
``s_axi_aclk`` up to 0.10 ns early or late against ``clk`` at the ports, and
that offset is added to the uncertainty between the two clocks.

``dig_clk`` is asynchronous to both. Its only crossings are the FIFO's Gray
pointers, the two alive flags of the FIFO handshake and the Gray-coded drop
counter, each through a synchronizer, and the FIFO words, which the core reads
only behind the synchronized write pointer. The pointers and the drop counter
pass one stage more than the alive flags, because a reset clears their bits
one by one and not as a Gray step. The core reads the drop counter as 0 while
the digitizer's flag is low, as it closes FIFO reads.

Resets
------

Each clock domain has its own active-low reset. ``rst_n`` and
``s_axi_aresetn`` are asserted and released through two-flop synchronizers,
because the interface between their domains is timed only by STA and an
asynchronous clear would change it between timed edges. ``dig_rst_n`` is
asserted asynchronously and released through its synchronizer. In
``scan_mode`` every reset comes straight from its port.

The partitions take the synchronized core reset through a short pipeline whose
last register feeds every partition's ``rst_n``, so a partition has no
asynchronous input and no crossing. The pipeline puts the partitions into
reset 4 core cycles after the core side, which gives the AXI4-Lite slave at
least one ``axi_clk`` edge to see the reset and settle any access in flight
(see "Reset warning" in :doc:`interface`). The top's core-domain registers use
the same delayed reset. In ``scan_mode`` the partitions' reset is taken from
the ``rst_n`` port through a mux after the pipeline register, so a shifted
pattern can never reset them.

What each reset alone does, and its minimum length, is in :doc:`interface`.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Count
     - Size (um)
   * - Overlap buffer
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1 (top)
     - 685.5 x 219.8
   * - FFT delay lines 128 and 64
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2 (top)
     - 784.5 x 64.4
   * - Transpose banks
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 8 (2 a partition)
     - 784.5 x 64.4
   * - Weights
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 4 (1 a partition)
     - 236.8 x 118.8

The FFT's 128-sample and 64-sample delay lines each hold two samples a word,
so each single-port memory alternates a write cycle and a read cycle. Every
read port is registered directly at the macro pins. The BIST inputs are tied
inactive and ``A_DLY`` and ``B_DLY`` are tied to 1, as the datasheet asks.

Timing budgets
--------------

Setup is judged at the aged slow corner, where a cell is timed at 1.07 x 1.05
= 1.124 times its fresh slow-corner delay. Between registers that leaves

.. code-block:: text

   (8.51 - 0.26 uncertainty - 0.34 scan flop setup) / 1.124 = 7.0 ns

of fresh slow-corner delay before clock skew, and about 6.8 ns on paths whose
clocks split early, such as the broadcast hub to a partition's input register.
A 16x16 multiply alone takes 6.8 ns (7.6 ns aged), so every multiplier is
split over two register stages and the complex add and rounding take a third.

The two-port SRAM gives read data 6.6 ns after its clock at the fresh slow
corner and 7.4 ns aged, which leaves about 0.5 ns for wire and skew after the
flop's setup. Its read register sits at the DOUT pins and every SRAM clock pin
is held to 0.2 ns of slew, because the access time grows with clock slew. The
64x64 macro gives data at 5.2 ns (5.8 ns aged).

The bin broadcast has four registers from the FFT to every bank: the FFT
output register, a hub register at the top column's east edge, the
partition's input register at its pins, and the bank write register.

The port budgets are the specification's: digitizer inputs 5.0 ns, output
streams 3.8 ns and AXI4-Lite 8.5 ns, each against the mean clock arrival at the
port registers. The digitizer and AXI4-Lite ports are registered next to their
pins, and each output stream is driven straight from a register at the
partition's east edge.

Floorplan
---------

The die is 4,091.04 x 2,921.94 um (11.95 mm2, 1.4:1), and the partition stack
sets it. Each partition is a strip of 1,600 x 684.18 um, the height at which
its synthesized cells and SRAMs take 54% of the core (see :doc:`physical`).
The four partitions stand in one column 40 um inside the east edge, partition
0 at the north, with plain channels of 34.02 um (nine rows) between them. The
outline is derived from the partition height with 35 um channels and a 40 um
margin at each end:

.. code-block:: text

   height  4 x 684.18 + 3 x 35 + 2 x 40 = 2,921.72, up to 773 rows   2,921.94 um
   width   1.4 x 2,921.94 = 4,090.72, up to the 0.48 um site grid  4,091.04 um
   stack   4 x 684.18 + 3 x 34.02, centred in height              2,838.78 um

The keep-out's east edge lies at ``0.35 W + 75`` um and the column's west edge
at ``W - 40 - 1600`` um, so the corridor between them is ``0.65 W - 1715`` um.
At the built width that is 944.02 um (the column at x 2,450.88 um on the site
grid, the keep-out's edge at 1,506.86 um). The broadcast, the ``cfg_`` buses
and the clock trunk need a corridor of 130 um, which every die at least
2,840 um wide gives, so the outline script never makes the die narrower than
that and the floorplan script stops on a corridor under 130 um. At this
outline the width follows the height, not the keep-out.

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_group0``
     - R0
     - 2,450.88, 2,196.18
     - 4,050.88, 2,880.36
   * - ``u_group1``
     - R0
     - 2,450.88, 1,477.98
     - 4,050.88, 2,162.16
   * - ``u_group2``
     - R0
     - 2,450.88, 759.78
     - 4,050.88, 1,443.96
   * - ``u_group3``
     - R0
     - 2,450.88, 41.58
     - 4,050.88, 725.76
   * - Overlap buffer SRAM
     - R0
     - 204.80, 1,485.12
     - 890.29, 1,704.89
   * - Delay line 128 SRAM
     - MX
     - 204.80, 869.40
     - 989.28, 933.76
   * - Delay line 64 SRAM
     - MX
     - 1,009.44, 869.40
     - 1,793.92, 933.76
   * - Monitor keep-out
     -
     - 1,356.86, 1,678.16
     - 1,506.86, 1,828.16
   * - Broadcast hub (168 registers)
     -
     - 2,310.72, 1,360.80
     - 2,424.00, 1,568.70

Inside a partition the two transpose banks lie side by side along the north
edge in R0, so their pins face south into the logic, and they close Metal1 to
Metal4 over that strip. The weight SRAM sits in the south-west corner in MX,
pins facing north. The ``bin_``, ``cfg_``, ``clk`` and scan pins are on the
west edge between the weight SRAM and the banks, and the stream pins are on
the east edge. Bins enter on the west edge, the data flows east through
capture, banks, weighting and inverse FFT, and each stream leaves the die
level with its own partition.

The top's own logic fills the die west of the column. The digitizer pins are
at the middle of the west edge, with the sample FIFO beside them. The overlap
buffer SRAM stands 200 um in from the west core edge, just above the die's
middle, with its pins facing south into the FFT. The FFT's first stages lie
south of it, above the two delay-line SRAMs, which form a strip at 30% of the
die height with their pins facing north. The later stages and the three
twiddle multipliers run north-east from there to the broadcast hub, which
stands 20 um west of the column at the die's middle height. The AXI4-Lite
slave sits along the south edge, around the east end of its pins.

The monitor keep-out is 150 x 150 um, centred at 35% of the width and 60% of
the height (1,431.86, 1,753.16 um, taken to 0.01 um so that its edges lie on
the 5 nm grid). It lies in the top's own logic, north-west of the hub and
944 um west of the partitions. It is a placement blockage and a routing
obstruction on every layer from Metal1 to TopMetal2, and the power grid stops
at its edge. Every wire between the top's logic and the partitions reaches
their west pins through the corridor, east of the keep-out. You place the
chip's monitor by the box in the table above.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position (um)
   * - ``dig_*``
     - West
     - y 1,361.12 to 1,447.00
   * - ``m_axis0_*`` to ``m_axis3_*``
     - East
     - y 2,334.26 to 2,565.46, 1,616.06 to 1,847.26, 897.86 to 1,129.06 and
       179.66 to 410.86, each beside its own partition
   * - ``clk``, ``rst_n``
     - South
     - x 1,969.44 and 1,988.64, in the corridor
   * - ``s_axi_*``
     - South
     - x 200.06 to 1,306.18
   * - ``scan_*``
     - South
     - x 2,009.66 to 2,515.78

The positions above are those of the final layout of run
``channelizer_route_6``. The outline stands in the sign-off limits as a goal
on ``die_area_um2``, at most 1,094,700 um2 for the partition and
11,953,800 um2 for the top. That run's layouts measure 1,094,688 and
11,953,773 um2. The goals were added to the limits after the run, so its
sign-off did not judge them.

At this outline the top's own cells and SRAMs fill about 15% of the area
beside the partition column, because the partition was kept at 1,600 um while
its height grew. A wider partition gives a smaller die, and that outline is
left to the next derivative (see O1 in :doc:`design_review`).

Compact outline
~~~~~~~~~~~~~~~

The compact outline builds the same design on a die of 3,392.64 x 2,422.98 um
(8.22 mm2, 1.400:1). You select it with ``make DIE_OUTLINE=compact``, which
builds in ``build/compact`` and signs off as ``channel_group-compact`` and
``channelizer-compact``. The partitions are 1,950 x 559.44 um, so the stack of
four sets a lower die, and 1.4:1 then sets a narrower one. The keep-out keeps
its place at 35% of the width and 60% of the height, 140.14 um west of the
partition column. Every rule of the released outline holds except the side of
the scan pins, and the scripts derive each figure below from the partition's
abstract in the same way.

The partition's core keeps the released inset and ends on the site grid
5.04 um inside the east side. The 54% rule asks for 146.8 core rows for the
cells and SRAMs after the floorplan step (452,230 and 129,105 um2). The
partition takes 146 rows, at 54.3%, because one row more makes the top die
8,323,088 um2, over its goal of 8,300,000 um2.

.. code-block:: text

   partition core  4,042 sites x 146 rows = 1,940.16 x 551.88 um            1,070,736 um2
   partition       1,950 x 148 rows of 3.78 um = 1,950 x 559.44 um          1,090,908 um2
   height          4 x 559.44 + 3 x 35 + 2 x 40 = 2,422.76, up to 641 rows  2,422.98 um
   width           1.4 x 2,422.98 = 3,392.17, up to the 0.48 um site grid   3,392.64 um
   stack           4 x 559.44 + 3 x 34.02, centred in height                2,339.82 um
   column          3,392.64 - 40 - 1,950 = 1,402.64, down to the site grid  1,402.56 um
   corridor        1,402.56 - (1,187.42 + 75)                               140.14 um

With 1,950 um partitions the corridor is ``0.65 W - 2065`` um, so 130 um needs
a die at least 3,376.92 um wide. At 147 rows the die is 3,371.04 um wide and
the corridor 126.10 um, and at 149 rows the die is over its area goal.

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_group0`` to ``u_group3``
     - R0
     - 1,402.56, and y 1,821.96, 1,228.50, 635.04, 41.58
     - 3,352.56, and y 2,381.40, 1,787.94, 1,194.48, 601.02
   * - Overlap buffer SRAM
     - R0
     - 204.80, 1,245.30
     - 890.29, 1,465.07
   * - Delay line 128 SRAM
     - MX
     - 204.80, 719.46
     - 989.28, 783.82
   * - Delay line 64 SRAM
     - R0
     - 204.80, 949.20
     - 989.28, 1,013.56
   * - Monitor keep-out
     -
     - 1,112.42, 1,378.79
     - 1,262.42, 1,528.79
   * - Broadcast hub (168 registers)
     -
     - 1,262.40, 1,111.32
     - 1,375.68, 1,319.22

Side by side, the two delay lines would reach 391 um into the partition
column, so they are stacked. Delay line 128 keeps the released height near
30% of the die with its pins facing north. Delay line 64 stands above it in
R0 with its pins facing south, so both pin edges face one 165.38 um channel
that holds the first radix-2\ :sup:`2` stage pair, both memory controls and
both sets of read registers, about 62,000 um2 of cells. In a first trial
with a channel of 105.74 um the placer put about a third of them south of
delay line 128, and the wires around that SRAM cost the writes into delay
line 64 0.82 ns at global route. Its TopMetal2 ``VDD`` straps cross it 19.58
and 49.58 um above its lower edge, in its ``VDD!`` band (0 to 38.83 um) and its ``VDDARRAY!`` band
(45.47 to 64.36 um). Inside a partition the banks stand 371.20 um apart at
y 491.30 um, and the gap between them is kept free of cells.

The pin script measures the corridor from the keep-out's east edge at
``0.35 W + 75`` um (1,262.42 um) to ``W - 40 - 1950`` um (1,402.64 um).
``clk`` and ``rst_n`` take 10 um either side of its centre (x 1,322.53 to
1,342.53 um). The AXI4-Lite pins run from x 200.00 to 1,062.42 um, and the 178
scan pins take the 260.11 um from there to the clock span, 1.46 um a pin. No
top pin lies below the partition column, because the partitions' abstracts
close Metal1 to TopMetal1 and only the 41.58 um strip under ``u_group3`` is
left. The floorplan check fails a compact top with a pin on the south or north
edge within the column's span. The stream pins stay level with each
partition's own pins (y 137.56 to 476.30 um inside a partition).

The top's TopMetal2 straps end 80 ``VDD`` and 80 ``VSS`` on each of the west
and east edges, and its TopMetal1 straps 45 a net on each of the north and
south edges. You place the chip's monitor by the keep-out box of the outline
that you receive.

Clock tree and power
--------------------

The ``clk`` pin is on the south edge below the corridor. The core clock trunk
runs north through the corridor and branches west into the top column and east
to each partition's ``clk`` pin on its west edge. Every clock net above the
last buffer level is routed on Metal4 and Metal5 at twice the minimum width.
Insertion delay is at most 5.1 ns and skew at most 0.7 ns in each domain,
measured flat across the levels at every flip-flop and SRAM clock pin. The
partition tree is built first and its
latency is taken into the top's tree.

The partition grid uses Metal1 rails, Metal5 straps that cross the SRAMs'
Metal4 supply pins, and TopMetal1 straps, which are its supply pins. The top
grid uses TopMetal1 and TopMetal2. It reaches each partition by connecting
TopMetal2 to the partition's TopMetal1, and its own SRAMs by TopMetal2 straps
that cross their Metal4 supply pins with stacked vias, one inside each supply
band. The two-port macro draws about 6 mA, which needs at least 12 such
crossings a net at 70% of the Via4 limit. The static drop limit of 3% is split
as 2% for the top grid and 1% inside a partition, because the drops of the two
levels add. Grid current density is held to 70% of the technology LEF's DC
limits at both levels.

Test
----

Every register is a scan flop. Chains hold at most 250 flops and never mix
clock domains. A partition has 16 chains and the top's own logic 24, and the
top brings each partition's chains straight out to its own scan ports, 88
chains in all. ``scan_mode`` bypasses the reset synchronizers and the
partition reset register, and ``scan_en`` drives every clock gate's test input
and selects shift. Shift runs every clock at 25 MHz.

Cell estimates
--------------

The requirements estimate about 13,500 cells a partition and 19,000 for the
top's own logic, about 73,000 in all. Synthesis of the frozen RTL gives about
twice that, most of it in the fifteen complex multipliers (three in the
forward FFT and three in each inverse FFT), the partitions' weighting
multipliers and their pipeline registers. The planned size is therefore the
synthesized one, neither padded nor cut. The counts below are the standard
cells at synthesis in the sign-off runs of run ``channelizer_route_6``.

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - At synthesis
     - Planned
     - SRAMs
   * - ``channel_group``
     - 13,500
     - 27,351
     - 27,400
     - 3
   * - ``channelizer`` own logic
     - 19,000
     - 35,389
     - 35,400
     - 3
   * - Whole block
     - 73,000
     - 144,793
     - 145,000
     - 15

The sign-off limits plan 27,000 cells for a partition and 38,000 for the top,
and their size check holds synthesis to within 1.5 times that (40,500 and
57,000 cells with buffers and ties left out, against 25,989 and 33,585 in run
``channelizer_route_6``). These are planned sizes of this order, not the
requirements' estimate. The miss against that estimate is listed in
``signoff/pending``.

``FFT_POINTS`` stays at 256. The bins per channel, the inverse FFT length and
the samples per block follow from it, and the channel count stays at 16. The
SRAMs that the requirements name are sized for 256 points. The weight memory
holds exactly two pages of 4 x 32 weights, the 128-sample delay line fills
its macro's 64 words of two samples, the overlap buffer holds two blocks, and
a bank holds the partition's 80 bins in its 128 half-words (the 64-sample
delay line uses half of its macro). At 512 points the weight pages would need
512 words, the longest delay line 128 words and a bank 160 half-words, so
none of them fits. At 128 points every SRAM would be left half empty or
worse, and a channel's response would rest on 16 weights instead of 32, while
the block would still have about 114,000 cells. That figure is an estimate
from the cell counts of the units in the synthesis report of run
``channelizer_route_6``, with every other unit taken as unchanged:

.. code-block:: text

   partition, 16-point inverse FFT   one butterfly stage          1,027
                                     one twiddle stage and its
                                     complex multiplier           5,561
                                     the 16-sample delay line       545
                                     less a partition             7,133
   top, 128-point forward FFT        one butterfly stage          1,185
                                     the 32-sample delay line     1,025
                                     less at the top              2,210
   block                             144,793 - 4 x 7,133 - 2,210 = 114,051

The forward FFT keeps its three twiddle multipliers at 128 points (seven
radix-2 stages still hold three radix-2\ :sup:`2` pairs), and the inverse FFT
drops one of its three. Any value other than 256 reopens this plan.

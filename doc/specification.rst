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
only behind the synchronized write pointer.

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

The die is a wide rectangle near 1.4:1, about 2,840 x 2,030 um. Its width is set
by the monitor keep-out, not by the partitions. The partition column is about
1,600 um wide whatever the partitions' height and stands 40 um inside the east
edge, and the keep-out's east edge lies at ``0.35 W + 75`` um, so the corridor
between them is

.. code-block:: text

   W - 40 - 1600 - (0.35 W + 75) = 0.65 W - 1715 um

A corridor of 130 um needs ``W`` of at least 2,840 um. The partitions are sized
to 54% utilization, and height they do not need is left at the north and south
ends of the stack, never taken out of the die width. The floorplan script
fails when the corridor is under 130 um.

The four partitions are stacked in one column against the east edge, partition
0 at the north, with 35 um plain channels between them. Each is a strip of
about 1,600 x 470 um. Its two transpose banks lie side by side along its north
edge in R0, so their pins face south into the logic, and they close Metal1 to
Metal4 over that strip. The weight SRAM sits in the south-west corner in MX,
pins facing north. Bins enter on the west edge, data flows east through
capture, banks, weighting and inverse FFT, and the stream leaves on the east
edge at the die boundary.

The top column fills the west part of the die, about 1,195 um wide. The
digitizer pins and the sample FIFO are at the middle of the west edge, the
overlap buffer is next to them, and the FFT runs from there towards the east
edge of the column, with its two delay-line SRAMs as a strip near the south.
The AXI4-Lite logic sits along the south edge under its pins.

The monitor keep-out is 150 x 150 um, centred 35% in from the west edge and
60% up from the south, about x 919 to 1,069 um and y 1,143 to 1,293 um on this
outline. It is a placement blockage and a routing blockage on every layer, and
the power grid stops at its edge. The broadcast hub sits at the column's east
edge at the height of the stack's centre, south of the keep-out, and the
northbound broadcast, the clock trunk and the ``cfg_`` buses pass through the
corridor.

The partition came out at 1,600 x 684 um at 54% utilization, not 470 um,
because the multipliers take more area than planned. The outline built by the
flow therefore follows the partition's real height, at 4,091 x 2,922 um, and
keeps every rule above. The physical details are in :doc:`physical`.

Clock tree and power
--------------------

The ``clk`` pin is on the south edge below the corridor. The core clock trunk
runs north through the corridor and branches west into the top column and east
to each partition's ``clk`` pin on its west edge. Every clock net above the
last buffer level is routed on Metal4 and Metal5 at twice the minimum width.
Insertion delay is at most 5.1 ns and skew at most 0.7 ns in each domain,
measured flat across the levels. The partition tree is built first and its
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

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (plan)
     - SRAMs
   * - ``channel_group``
     - 13,500
     - 3
   * - ``channelizer`` own logic
     - 19,000
     - 3
   * - Whole block
     - 73,000
     - 15

``FFT_POINTS`` is 256. The bins per channel, the inverse FFT length and the
samples per block follow from it, and the channel count stays at 16. The
memories above are sized for 256, so any other value reopens this plan. The
counts at the first synthesis are recorded in ``runs/``.

Interface
=========

This page describes what you see at the ports and registers of the
channelizer (``channelizer``) and of its partition (``channel_group``). It is
the reference for software, for chip integration and for the testbench, and
every number that a test needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock name
     - Period
     - Notes
   * - ``clk``
     - ``core_clk``
     - 8.51 ns (117.5 MHz)
     - Datapath, partitions and the core-side registers
   * - ``s_axi_aclk``
     - ``axi_clk``
     - 17.02 ns
     - ``clk`` divided by two outside the block, rising edges aligned with
       every second ``clk`` rising edge
   * - ``dig_clk``
     - ``dig_clk``
     - 12.5 ns (80 MHz)
     - Asynchronous to both others

The chip drives ``s_axi_aclk`` from its own divider. Each rising edge of
``s_axi_aclk`` must arrive at its port within 0.10 ns, early or late, of the
matching ``clk`` edge at the ``clk`` port. The block adds this offset to the
setup and hold uncertainty of every path between ``core_clk`` and ``axi_clk``,
and the chip must check it (see :doc:`integration`).

Each clock domain has one active-low reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Assertion
     - Release
     - Minimum length
   * - ``rst_n``
     - Through a two-flop synchronizer in ``core_clk``
     - Through the same synchronizer
     - 16 ``clk`` cycles
   * - ``s_axi_aresetn``
     - Through a two-flop synchronizer in ``axi_clk``
     - Through the same synchronizer
     - 4 ``s_axi_aclk`` cycles
   * - ``dig_rst_n``
     - Asynchronous
     - Through a two-flop synchronizer in ``dig_clk``
     - 4 ``dig_clk`` cycles

The minimum lengths follow from what each reset must clear. A core reset must
reach the digitizer side through a two-flop synchronizer in ``dig_clk`` and
must clear the write pointer before the core side leaves reset, which takes at
most 3 ``dig_clk`` cycles (38 ns, 4.5 ``clk`` cycles). It must also be seen by
the AXI4-Lite slave before the partitions enter reset (see below). Sixteen
``clk`` cycles cover both with margin. The AXI reset must be caught by its own
synchronizer, which needs two ``s_axi_aclk`` edges. The digitizer reset must
last until the core side has seen it through its synchronizer (at most 3
``clk`` cycles) and the synchronized write pointer has settled at zero (at
most 4 ``clk`` cycles), both from the assertion, which four ``dig_clk`` cycles
(50 ns) cover.

A reset shorter than its minimum length is outside the specification.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``dig_rst_n``
     - The sample FIFO is emptied on both sides, the core side through a
       synchronizer. Samples are dropped until both sides are out of reset.
       Samples that arrive while the digitizer side is out of reset but the
       FIFO cannot take them are counted in ``DROP_COUNT``. The block being
       collected in the overlap buffer is abandoned. A block whose read from
       the overlap buffer has begun is finished and sent in full.
   * - ``rst_n``
     - The core datapath, the FIFO's read side and the top's core registers
       are cleared, and the FIFO's write side through a synchronizer. Samples
       that the FIFO holds, or takes before the digitizer side sees the reset,
       are lost and not counted. The partitions enter reset 4 ``clk`` cycles
       after the core side (see `Reset warning`_). Settings return to their
       reset values.
   * - ``s_axi_aresetn``
     - The AXI4-Lite slave and the ``SCRATCH`` register are cleared, and every
       READY and VALID output is low. The datapath keeps running with the
       settings it holds, because every datapath setting is held in the core
       domain. An access in progress is abandoned; a write in progress may or
       may not take effect, and no response is given. A write whose AWVALID
       and WVALID were high at an ``s_axi_aclk`` edge before the fall is in
       progress, accepted or not. The reset passes the slave's two-flop
       synchronizer, so its outputs may still change at the first
       ``s_axi_aclk`` edge after the fall and are low after the second.

Samples and blocks
------------------

A sample is taken on each rising edge of ``dig_clk`` at which ``dig_valid`` is
high. ``dig_i`` and ``dig_q`` are two's complement. The stream cannot stall.
The samples taken since the stream last started are numbered ``s[0]``,
``s[1]`` and so on. The stream starts when both sides of the FIFO are out of
reset, and starts again after every ``rst_n`` or ``dig_rst_n``. ``s[0]`` is
taken no later than 7 ``dig_clk`` cycles after the later release, and every
valid sample after it is taken.

Block ``k`` is made of the 256 samples ``s[192k]`` to ``s[192k + 255]``. Its
last 64 samples are the first 64 of block ``k + 1``. A block's read from the
overlap buffer starts when all its samples are in the buffer and the previous
block's read has ended, and it takes exactly 256 ``clk`` cycles.

Every complex value is written ``{Q, I}`` in a 32-bit word, with ``I`` in bits
15:0 and ``Q`` in bits 31:16, both two's complement.

Arithmetic
----------

All rounding and saturation below is exact, so the reference model and the
RTL agree bit for bit.

``rnd(v, n)`` adds ``2**(n-1)`` to the integer ``v`` and shifts it right
arithmetically by ``n`` (half rounds up). ``rnd(v, 0)`` is ``v``.
``sat(v)`` limits ``v`` to -32768 to 32767. Each saturation that changes a
value of a valid sample sets the overflow flag of its level, whether it
changes the real part, the imaginary part or both. This includes the inverse
FFT outputs that the overlap drop later discards, and the weighted bins of all
four channels.

Twiddle factors are 16-bit. ``q(x)`` is ``floor(32768 * x + 0.5)``, limited to
-32768 to 32767. A complex product of a sample ``a`` and a twiddle ``w`` is

.. code-block:: text

   re = sat(rnd(a.re * w.re - a.im * w.im, 15))
   im = sat(rnd(a.re * w.im + a.im * w.re, 15))

computed on the full 33-bit sums.

Forward FFT
~~~~~~~~~~~

The 256-point FFT is a radix-2\ :sup:`2` decimation-in-frequency pipeline.
Stage ``s`` (1 to 8) has a one-bit shift ``h[s]`` from bit ``s - 1`` of
``FFT_CONTROL.SHIFT``. The value in use for a block is the one held when its
first sample enters the FFT.

Write ``x[t]`` for the block, ``t`` = 0 to 255. Stages come in pairs
``p`` = 0 to 3 (stages ``2p + 1`` and ``2p + 2``) on sub-blocks of length
``M = 256 / 4**p``. Inside each sub-block the position ``r = t mod M`` splits
into ``r = n1 * M/2 + n2 * M/4 + n3``.

1. Stage ``2p + 1``: for every pair of positions ``t`` with ``n1 = 0`` and
   ``u = t + M/2``, ``a = x[t]`` and ``b = x[u]`` give
   ``x[t] = sat(rnd(a + b, h))`` and ``x[u] = sat(rnd(a - b, h))``, on the
   real and imaginary parts separately.
2. Stage ``2p + 2``: for every pair with ``n2 = 0`` and ``u = t + M/4``,
   ``b = x[u]`` is first replaced by ``-j b`` (``re = b.im``,
   ``im = -b.re``, without saturation) where ``n1 = 1``. Then
   ``x[t] = sat(rnd(a + b, h))`` and ``x[u] = sat(rnd(a - b, h))``.
3. For ``p`` = 0, 1 and 2, each ``x[t]`` is multiplied by the twiddle
   ``w = q(cos(2 pi e / M)) + j q(-sin(2 pi e / M))`` with
   ``e = n3 * (n1 + 2 * n2)``. Where ``e = 0`` the multiply still takes
   place with ``w = 32767``.

After stage 8, position ``t`` holds the bin ``X[bitrev8(t)]``. The FFT sends
bins in position order, so the bin index of the ``t``-th bin of a block is
``bitrev8(t)``.

Bin map and weighting
~~~~~~~~~~~~~~~~~~~~~

Channel ``c`` (0 to 15) is served by partition ``p = c div 4`` as its local
channel ``l = c mod 4``. It takes the 32 bins ``(16c - 16 + j) mod 256``,
``j`` = 0 to 31, so bin ``16c`` (``j`` = 16) is its centre and neighbours share
half their bins. Each bin is multiplied by a real weight ``g[l][j]`` from the
active page of its partition's weight memory. Weights are 16-bit two's
complement with 14 fraction bits (16384 is 1.0):

.. code-block:: text

   Y[j].re = sat(rnd(X.re * g, 14))
   Y[j].im = sat(rnd(X.im * g, 14))

Inverse FFT
~~~~~~~~~~~

Each channel's weighted bins go through a 32-point inverse FFT with the
channel centre at DC. The input to the inverse FFT at frequency index ``n``
(0 to 31) is ``Y[(n + 16) mod 32]``, so index 0 holds the centre bin and
indices 16 to 31 hold the bins below it.

The inverse FFT is a radix-2 decimation-in-time pipeline on the inputs in
bit-reversed order, ``z[t] = Y[(bitrev5(t) + 16) mod 32]``. Stage ``s``
(1 to 5) has the one-bit shift ``h[s]`` from bit ``s - 1`` of the partition's
``CONTROL.IFFT_SHIFT``. The value in use for a block is the one held when the
block's first bin is read from the transpose bank, the same point where the
page changes. For every pair of
positions ``t`` and ``u = t + 2**(s-1)`` in the same group of ``2**s``, with
``i = t mod 2**(s-1)``:

1. ``v = z[u]`` is rotated: stage 1 leaves it; stage 2 replaces it by
   ``+j v`` (``re = -v.im``, ``im = v.re``, without saturation) where
   ``i = 1``; stages 3 to 5 multiply it by the twiddle
   ``w = q(cos(2 pi i / 2**s)) + j q(sin(2 pi i / 2**s))`` as a complex
   product (``w.re = 32767`` where ``i = 0``).
2. ``z[t] = sat(rnd(z[t] + v, h))`` and ``z[u] = sat(rnd(z[t] - v, h))``,
   both from the values before the stage.

After stage 5, position ``m`` holds the output sample ``y[m]`` in natural
time order. Sample ``y[m]`` of block ``k`` belongs to input time
``192k + 8m``.

Overlap drop and output
~~~~~~~~~~~~~~~~~~~~~~~

The first four and the last four of the 32 samples carry the circular wrap of
the block and are dropped. Samples ``y[4]`` to ``y[27]`` are sent, so block
``k`` gives each channel the samples for input times ``192k + 32`` to
``192k + 216`` in steps of 8, and consecutive blocks join without a gap.

Output streams
--------------

Partition ``p`` drives stream ``p`` (``m_axis<p>_*`` at the top,
``m_axis_*`` at the partition). It is AXI4-Stream without TREADY, so every
cycle with ``tvalid`` high is one transfer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tvalid``
     - 1
     - A sample is present
   * - ``tdata``
     - 32
     - ``{Q, I}`` of ``y[m]``
   * - ``tid``
     - 4
     - Channel number ``c``, 0 to 15
   * - ``tlast``
     - 1
     - High with the 24th sample of a channel (``y[27]``)

For each block a stream sends its four channels one channel after another,
in ascending order, 24 samples each, 96 transfers in all. The transfers of one
channel need not be in consecutive cycles. While ``tvalid`` is low, ``tdata``,
``tid`` and ``tlast`` are low.

A block's bins reach all four partitions in the same cycle, so the four
streams send the same block in the same cycles, with ``tvalid`` and ``tlast``
equal on all four. The latency from a block's last sample to its output is
fixed but not specified; the FFT accepts a new block every 256 ``clk`` cycles
at most, against 282 cycles for 192 samples at 80 MHz.

AXI4-Lite slave
---------------

The slave has a 16-bit byte address and 32-bit data, and serves one access at
a time. It has no WSTRB or PROT signals: every write writes the whole word.
Addresses are word aligned; bits 1:0 are ignored.

* A write is accepted when both AWVALID and WVALID are high. AWREADY and WREADY
  rise together for one cycle. BVALID follows when the write is complete and
  stays high until BREADY.
* A read is accepted when ARVALID is high. ARREADY is high for one cycle.
  RVALID follows with the data and stays high until RREADY.
* An access presented while a response waits for BREADY or RREADY is
  accepted only after that handshake.
* When a read and a write are both waiting as the slave becomes idle, the read
  is accepted first. This also holds when both wait for ``STATUS.CORE_RESET``
  to fall. An access that waits for ``STATUS.CORE_RESET`` does not hold back
  one to another address. A write therefore waits for as long as a read is
  waiting each time the slave becomes idle.
* The slave looks at the address before it raises READY. An access to a
  core-domain address (``0x0100`` to ``0x01FF`` and ``0x1000`` to ``0x4FFF``,
  mapped or not) is not accepted while ``STATUS.CORE_RESET`` is high, and
  READY stays low until it falls. Accesses to the other addresses are served at any time.
* An unmapped address is accepted and answered with DECERR. A read returns 0,
  a write has no effect.
* A read answered SLVERR returns 0.
* A write to a read-only register is answered with OKAY and has no effect.

Core-domain accesses go over the partition's ``cfg_`` port (or its equivalent
for the top's core registers) by a request that is held until the target
acknowledges it, so each access is carried out exactly once.

Reset warning
~~~~~~~~~~~~~

When the core side sees ``rst_n`` low, ``STATUS.CORE_RESET`` rises at once and
the partitions and the top's core registers enter reset 4 ``clk`` cycles
later. In those cycles no target starts or finishes an access. An access that
its target completed before the warning is answered OKAY. An access that was
accepted but not completed is answered SLVERR and has no effect. For an
access accepted before ``STATUS.CORE_RESET`` rose, either answer is given
(BVALID or RVALID rises) no later than 4 ``s_axi_aclk`` cycles after ``rst_n``
falls. The partitions may send up to 4 further output transfers in those
cycles; they are the correct continuation of the block in progress.
``STATUS.CORE_RESET`` falls 1 ``clk`` cycle after the partitions leave reset.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Bits
   * - ``0x0000``
     - ``ID``
     - axi
     - RO
     - ``0x43484E01``
     - Block identifier and version
   * - ``0x0004``
     - ``SCRATCH``
     - axi
     - RW
     - 0
     - 31:0 free for software
   * - ``0x0008``
     - ``STATUS``
     - axi
     - RO
     - 
     - 0 ``CORE_RESET``: the core side or the partitions are in reset or
       about to enter it
   * - ``0x0100``
     - ``FFT_CONTROL``
     - core
     - RW
     - ``0xFF``
     - 7:0 ``SHIFT``, bit ``s - 1`` shifts forward stage ``s``
   * - ``0x0104``
     - ``FFT_STATUS``
     - core
     - RW1C
     - 0
     - 0 ``OVERFLOW``: a forward FFT stage saturated
   * - ``0x0108``
     - ``DROP_COUNT``
     - dig, read in core
     - RO
     - 0
     - 15:0 samples dropped by the digitizer side, modulo 65536; cleared by
       ``dig_rst_n`` only
   * - ``0x010C``
     - ``BLOCK_COUNT``
     - core
     - RO
     - 0
     - 31:0 blocks started by the forward FFT, modulo 2\ :sup:`32`
   * - ``0x1000 * (p + 1)``
     - ``CONTROL`` of partition ``p``
     - core
     - RW
     - 0
     - 4:0 ``IFFT_SHIFT``, bit ``s - 1`` shifts inverse stage ``s``;
       8 ``PAGE``, the weight page to use from the next block
   * - ``0x1000 * (p + 1) + 0x004``
     - ``STATUS`` of partition ``p``
     - core
     - RW1C / RO
     - 0
     - 0 ``OVERFLOW`` (RW1C): weighting or an inverse stage saturated;
       9:8 ``GROUP`` (RO), the partition number; 16 ``ACTIVE_PAGE`` (RO)
   * - ``0x1000 * (p + 1) + 0x400 + 4 * i``
     - ``WEIGHT[i]`` of partition ``p``
     - core
     - RW
     - not initialized
     - 15:0 weight ``g``; ``i = 128 * page + 32 * l + j``

Every other address is unmapped. Bits that the table does not name read 0,
and writes to them are ignored. Writing 1 to an RW1C bit clears it, writing 0
leaves it. A flag that is set in the same cycle as it is cleared stays set.

The weight memory is a RAM and is not cleared by reset. You must load the page
that you select before the blocks that use it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ``WEIGHT`` access while the datapath reads the weight memory
     - The datapath reads a block's 128 weights in consecutive ``clk``
       cycles and has priority, and an access waits until they end, so a
       block uses one value of each weight. The longest wait from the
       handshake to the response is 66 ``s_axi_aclk`` cycles for a read and
       64 for a write.
   * - ``CONTROL.PAGE`` written during a block
     - The page in use changes only where a block's first bin is read from
       the bank. ``STATUS.ACTIVE_PAGE`` shows the page in use.
   * - ``FFT_CONTROL.SHIFT`` or ``CONTROL.IFFT_SHIFT`` written during a block
     - The block in progress keeps the shifts it started with; the next
       block uses the new ones.
   * - An access to a partition or the top's core registers while the core
       is in reset
     - Not accepted until ``STATUS.CORE_RESET`` falls (see
       `Reset warning`_).
   * - A read and a write waiting together
     - The read is served first.
   * - A flag set and cleared in the same cycle
     - The flag stays set.
   * - ``s_axi_aresetn`` during a core-domain access
     - The request is withdrawn and the target starts nothing after that.
       The slave accepts no new access until every target's acknowledge is
       low.

Partition ports
---------------

The four partitions share one netlist. The top ties ``group_id`` to the
partition number.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - Active-low reset, changing only on ``clk`` edges (from a register at
       the top, or from the ``rst_n`` port in ``scan_mode``)
   * - ``group_id``
     - in
     - 2
     - Partition number ``p``, static
   * - ``bin_valid``
     - in
     - 1
     - A bin is present
   * - ``bin_last``
     - in
     - 1
     - The 256th bin of a block
   * - ``bin_index``
     - in
     - 8
     - Bin index ``bitrev8(t)``
   * - ``bin_data``
     - in
     - 32
     - ``{Q, I}`` of the bin
   * - ``cfg_req``
     - in
     - 1
     - Access request, held until ``cfg_ack`` is high
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 9
     - Word address: 0 ``CONTROL``, 1 ``STATUS``, 256 to 511 ``WEIGHT[i]``
       with ``i = cfg_addr - 256``
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_hold``
     - in
     - 1
     - Reset warning: start no access, keep ``cfg_ack`` as it is
   * - ``cfg_ack``
     - out
     - 1
     - Access complete; stays high until ``cfg_req`` falls, then falls
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tid``, ``m_axis_tlast``
     - out
     - 1, 32, 4, 1
     - Output stream, as above
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains

The request is a four-phase handshake. A target carries out an access in a
``clk`` cycle where ``cfg_req`` is high, ``cfg_ack`` is low and
``cfg_hold`` is low, and raises ``cfg_ack`` after it. While ``cfg_hold`` is
high ``cfg_ack`` keeps its value. The requester changes the request only while
``cfg_ack`` is low, and starts a new request only after ``cfg_ack`` has fallen.
A request that falls before it is acknowledged is withdrawn and has no effect.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
   * - Core
     - ``clk``, ``rst_n``
     - South
   * - Digitizer
     - ``dig_clk``, ``dig_rst_n``, ``dig_valid``, ``dig_i[15:0]``,
       ``dig_q[15:0]``
     - West
   * - AXI4-Lite
     - ``s_axi_aclk``, ``s_axi_aresetn``, ``s_axi_awaddr[15:0]``,
       ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``,
       ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[15:0]``,
       ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - South
   * - Output stream ``p``
     - ``m_axis<p>_tvalid``, ``m_axis<p>_tdata[31:0]``,
       ``m_axis<p>_tlast``, ``m_axis<p>_tid[3:0]``
     - East, stream 0 northmost
   * - Test
     - ``scan_en``, ``scan_mode``, ``scan_in[87:0]``, ``scan_out[87:0]``
     - South

Scan chains 0 to 23 belong to the top's own logic. Chain ``24 + 16p + i`` is
chain ``i`` of partition ``p``, brought straight out. In ``scan_mode`` every
reset comes straight from its port, and ``scan_en`` opens every clock gate.
Both are held low in functional use.

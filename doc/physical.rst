Physical design
===============

The channelizer is built in two levels with OpenROAD-flow-scripts. The
partition ``channel_group`` is hardened first, and the top ``channelizer``
places four copies of it from its abstract (LEF and one Liberty view a corner).
Every level is timed with the long-life views, which are derived from the
installed kit at build time.

Running the flow
----------------

You run every step from the repository root. Each target rebuilds only when
the content of its inputs changes, and each stage keeps its own database under
``build/flow/results/ihp-sg13g2/LEVEL/base/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make longlife``
     - Long-life Liberty views and the current-density table in
       ``build/longlife/``
   * - ``make longlife-test``
     - Feeds doctored copies of the kit to the script and expects a refusal
   * - ``make synth-channel_group``, ``make synth-channelizer``
     - Netlist and cell count (``reports/.../synth_stat.txt``)
   * - ``make floorplan-channel_group``, ``make floorplan-channelizer``
     - Die, macros, pins, scan flops and power grid
   * - ``make place-channel_group``, ``make place-channelizer``
     - Placed database and ``3_place_timing.rpt`` at the aged slow corner
   * - ``make abstract-channel_group``
     - The partition's LEF and five Liberty views for the top

The flow uses eight threads by default. You can set ``FLOW_CORES=4`` to run
both levels side by side.

Long-life views
---------------

``scripts/longlife.py`` reads the kit's standard-cell Liberty from the
platform folder and the SRAM Liberty from the kit's ``sg13g2_sram`` folder.
It writes one view a corner for the standard cells and the three SRAMs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Source view
     - Change
   * - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``max_capacitance`` x 0.8
   * - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``max_capacitance`` x 0.8
   * - ``slow_1p08V_125C_aged``
     - ``slow_1p08V_125C``
     - ``max_capacitance`` x 0.8, ``cell_rise`` and ``cell_fall`` x 1.07
   * - ``fast_1p32V_m40C``
     - ``fast_1p32V_m40C`` (SRAMs ``fast_1p32V_m55C``)
     - ``max_capacitance`` x 0.8
   * - ``fast_1p32V_m40C_aged``
     - ``fast_1p32V_m40C`` (SRAMs ``fast_1p32V_m55C``)
     - ``max_capacitance`` x 0.8, ``cell_rise`` and ``cell_fall`` x 1.07

The kit characterises its SRAMs at -55 C only, so that view stands in for the
fast corner at -40 C. The SRAM views come from the kit's own folder because
the platform's copy of the 64x64 view states the ``A_DOUT`` limit in farads
inside a picofarad library.

The script parses each view it writes again and compares it with the kit's,
statement by statement. Any difference other than the scaled values, a limit
above the kit's or a delay below the kit's stops it with the reason, and
nothing is written. It also writes ``current_density.csv`` with 70% of each
layer's and cut's ``DCCURRENTDENSITY`` from the technology LEF. A stamp of the
input hashes decides whether a run is needed.

The Liberty library names are the kit's, so you must never load a fresh and an
aged view of one corner in the same session.

Constraints
-----------

The constraints are in ``flow/constraints/``, one file a level and mode. The
functional files hold ``scan_en`` and ``scan_mode`` at 0, the shift files hold
them at 1 and run every clock at 40 ns. Every port budget counts from the mean
clock arrival at the port registers (``at_mean_arrival``).

The partition has ``core_clk`` alone. Its port budgets split the core period
with the top as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share (delay at the partition pin)
     - Partition's share, after 0.26 ns uncertainty
   * - ``bin_*``
     - 5.0 ns input
     - 3.25 ns
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_hold``,
       ``group_id``, ``rst_n``
     - 4.5 ns input
     - 3.75 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - 5.0 ns output
     - 3.25 ns
   * - ``m_axis_*``
     - 4.2 ns output (3.8 ns port budget and 0.4 ns to the east pins)
     - 4.05 ns
   * - ``scan_*``
     - 4.26 ns (half the period)
     - 4.0 ns

The partition's inputs that the top drives from its hub and request registers
get the larger top share, because those wires cross the corridor. The timing
views are written without port drivers (``TIMING_VIEW``), because
``write_timing_model`` would count the clock port's driver into every arc.

At the top, ``axi_clk`` is declared at ``s_axi_aclk`` with its rising edges on
every second ``core_clk`` edge, and the 0.10 ns offset that the chip's divider
may add is included in the uncertainty between the two clocks (0.36 ns setup,
0.15 ns hold). The ``dig_clk`` crossings are bounded to 8.5106 ns with
``-ignore_clock_latency`` and have no hold check.

Partition floorplan
-------------------

The partition is a strip 1,600 um wide, with its core inset by 10 sites at the
sides and one row at the top and bottom. Its height is set from the first
synthesis at 54% utilization, counting the scan flops and tie cells that
the floorplan step adds.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis (buffers from ABC removed)
     - 35,481 and 3 SRAMs
   * - Flops swapped to ``sg13g2_sdfrbpq_1``
     - 3,488
   * - Standard-cell area with scan and tie cells
     - 552,446 um2
   * - SRAM area (two 64x64, one 256x16)
     - 129,171 um2
   * - Core
     - 1,588.8 x 793.8 um (210 rows)
   * - Die
     - 1,600 x 801.36 um
   * - Utilization (cells and SRAMs over the core)
     - 54.0%

The two transpose banks are placed along the north edge of the core in R0, bank
0 at the west end and bank 1 at the east end, with their pins facing south. The
19.8 um gap between them is a hard placement blockage, and so is a 10 um strip
below the banks' pins. The weight SRAM is placed in the south-west corner in
MX, with a 10 um strip above its pins and a 5 um strip on its east side kept
free of cells.

The ``bin_``, ``cfg_``, ``group_id``, ``rst_n`` and scan pins are on the west
edge between the weight SRAM and the banks, with ``clk`` in the middle of that
span. The stream pins are on the east edge over the same span. All pins are on
Metal3.

The partition grid has Metal1 rails (0.44 um) and vertical TopMetal1 straps
(2.2 um at a 75.6 um pitch), joined by stacked vias at each crossing. The
TopMetal1 straps are the partition's supply pins. Over each SRAM, horizontal
Metal5 straps (3.0 um at a 40 um pitch, VSS 10 um above VDD) cross the
macro's Metal4 supply pins. The 40 um pitch puts one VDD strap across the
``VDD!`` band (0 to 38.8 um from the pin edge) and one across the
``VDDARRAY!`` band (45.5 to 64.4 um), in either orientation. At 70% of the
technology LEF's limits a TopMetal1 strap carries 23 mA and a Metal5 strap
4.2 mA.

Top floorplan
-------------

The top keeps the partition column 1,600 um wide and 40 um inside the east
edge, and the corridor between the monitor keep-out and the column is
``0.65 W - 1,715`` um, so the die width stays at 2,840 um for a corridor of
131 um. The die height follows from the partition stack: four strips of
801.36 um with three 35 um channels make 3,310 um, so the die must be at least
that tall, against the 2,030 um of the plan. This rests on the first
synthesis of the partition and will move with its RTL.

Routing layers
--------------

Signals are routed on Metal1 to Metal5. The tracks of Metal1 to Metal5 are set
to the cells' grid (0.48 um in x, 0.42 um in y), and the global router keeps
20%, 35%, 50%, 85% and 85% of the capacity of Metal1 to Metal5.

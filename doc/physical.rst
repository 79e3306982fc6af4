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
   * - ``make cts-LEVEL``
     - Clock tree, trunk rule, setup and hold repair
   * - ``make grt-LEVEL``, ``make route-LEVEL``
     - Global route with repair and antenna diodes, detailed route, fill
   * - ``make finish-LEVEL``
     - Extraction, final reports (``6_final_timing.rpt``) and the GDS
   * - ``make eco-LEVEL``
     - Hold repair on the routed database, in the ``eco`` variant, with its
       own final report and GDS
   * - ``make abstract-channel_group``
     - The partition's LEF and five Liberty views for the top, from the
       routed partition after its ECO (``ABSTRACT_STAGE=place`` takes the
       placed partition)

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
them at 1 and run every clock at 40 ns. The flow reads ``LEVEL_flow.sdc``,
which leaves ``scan_en`` free, so that the paths into the flops' scan inputs
get hold repair along with the functional paths. At the top the flow leaves
``scan_mode`` free through placement too, so that its net is buffered, and
takes it out of timing, because it is static in every mode. From the clock
tree on, ``channelizer_cts.sdc`` holds it at 0 again, since its reset bypass
would otherwise time ``rst_n`` straight to every reset pin (-1.65 ns in the
placed top), a path that only shift mode has. Every port budget counts from the
mean clock arrival at the port registers (``at_mean_arrival``). At the top,
the ports of chain 20 are timed against ``axi_clk`` and those of chains 21 to
23 against ``dig_clk``, the clocks of their flops.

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
sides and one row at the top and bottom. Its height is set from the synthesis
of the current RTL at 54% utilization, counting the scan flops and tie cells
that the floorplan step adds. Each scan flop (``sg13g2_sdfrbpq_1``, 63.50 um2)
is 14.52 um2 larger than the flop it replaces (``sg13g2_dfrbpq_1``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 27,354 (3 SRAMs among them)
   * - Instances after the floorplan step (dead logic and ABC buffers
       removed, tie cells added)
     - 29,360
   * - Flops swapped to ``sg13g2_sdfrbpq_1``
     - 3,404
   * - Standard-cell area before the swap
     - 402,820 um2
   * - Standard-cell area with scan flops and tie cells
     - 452,230 um2
   * - SRAM area (two 64x64, one 256x16)
     - 129,105 um2
   * - Core area needed at 54%
     - 1,076,546 um2, or 677.6 um of 1,588.8 um rows
   * - Core
     - 1,588.8 x 676.62 um (179 rows of 3.78 um)
   * - Die
     - 1,600 x 684.18 um
   * - Utilization (cells and SRAMs over the core)
     - 54.1%

The two transpose banks are placed along the north edge of the core in R0, bank
0 at the west end and bank 1 at the east end, with their pins facing south. The
19.8 um gap between them is a hard placement blockage, and so is a 10 um strip
below the banks' pins. The weight SRAM is placed in the south-west corner in
MX, with a 10 um strip above its pins and a 5 um strip on its east side kept
free of cells.

The partition's SRAM read flops are still placed by the global placer. In the
current placement the resizer buffers 31 of the 144 DOUT nets for
capacitance (12 on bank 0, 14 on bank 1 and 5 on the weight SRAM), with
+1.73 ns left on the worst of those reads. ``read_registers.tcl`` would keep
them at the pins once the partition's ``config.mk`` runs it as
``POST_MACRO_PLACE_TCL``.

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

The top's outline is derived from the partition's height ``h``, which
``flow/scripts/channelizer_outline.tcl`` reads from the partition's abstract
LEF when the flow starts. Four partitions and three 35 um channels make a
stack of ``4h + 105`` um, and a 40 um margin is left at each end. The height
is rounded up to whole rows, and the width is 1.4 times the height, but never
less than the 2,840 um that the keep-out corridor needs.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Partition height ``h`` (abstract LEF)
     - 684.18 um
   * - Stack (``4h`` and three channels of nine rows, 34.02 um)
     - 2,838.78 um
   * - Die height (stack, two 40 um margins, 773 rows)
     - 2,921.94 um
   * - Die width (1.4 x height on the 0.48 um site grid)
     - 4,091.04 um
   * - Partition column
     - x 2,450.88 to 4,050.88 um, y 41.58 to 2,880.36 um
   * - Monitor keep-out
     - x 1,356.86 to 1,506.86 um, y 1,678.16 to 1,828.16 um
   * - Corridor (keep-out to column)
     - 944.02 um

Note that this outline is about twice the area of the plan's 2,840 x 2,030 um.
The plan assumed partitions about 470 um tall, which at 1,600 um width would
need about 76% utilization. At 54% the stack alone is 2,841 um tall, so a
1.4:1 outline is 4,091 um wide and the top column has far more room than its
logic needs.

The channel is the largest number of whole rows within 35 um (nine rows,
34.02 um), and every partition origin lies on the 0.48 um site grid and on a
row edge, which is on the 0.42 um track grid, so the partitions' pins land on
the top's tracks. A partition that starts inside a row leaves that row's
supply rails touching its Metal1 obstruction. The three channels are hard
placement blockages.

``cut_rows`` keeps a row whole when the row already holds placed cells
(ODB-0386), and the hub and read registers are placed before it runs, so 25
rows ran on through ``u_group1`` and ``u_group2`` with their rails.
``channelizer_tapcell.tcl`` (the top's ``TAPCELL_TCL``) cuts every row that
still crosses a block after ``cut_rows``, with a 2 um side halo, and fails if
one still does.

The macros and the keep-out are placed by ``channelizer_macros.tcl``, which
finds each object by its master or instance name:

* The four ``channel_group`` instances are stacked in R0 against the east
  edge, ``u_group0`` at the north, the column 40 um inside the edge and
  centred in height.
* The keep-out is 150 x 150 um, centred at 35% of the width and 60% of the
  height. It is a hard placement blockage and a routing obstruction on every
  routing layer from Metal1 to TopMetal2. The script stops with an error when
  the corridor between the keep-out and the column is under 130 um, or when a
  macro overlaps the keep-out.
* The overlap buffer (``u_overlap_buffer/u_buffer/u_macro``) is placed in R0
  200 um from the west core edge, near 20 um above the die's middle, on the
  nearest height where a TopMetal2 VDD strap crosses the middle of its
  ``VDD!`` pins (see Top power grid), with its pins facing south. The sample FIFO and the digitizer pins are placed between it
  and the west edge.
* The two delay-line SRAMs (``u_delay_128`` and ``u_delay_64`` under
  ``u_forward_fft``) are placed side by side in MX as a strip near 30% of the
  die height, on a TopMetal2 VDD strap in the same way, pins facing north
  towards the FFT. A strip at the die's south
  edge would leave about 1.5 mm of wire to their butterflies on this taller
  outline.
* A 10 um strip in front of each SRAM's pin edge is kept free of cells.

The broadcast hub and the SRAM read registers are placed by
``channelizer_registers.tcl`` after the macro placer, which refuses fixed
standard cells. Both are kept FIRM, because global placement diverges
(GPL-0305) on this flow when a placement region is used.

* The hub's 168 registers stand on every other row in a 120 um wide block
  whose east edge is 20 um west of the column, centred at the die's middle
  height (about 1,361 to 1,569 um). The hub then sits south of the keep-out
  and level with the stack's centre.
* ``read_registers.tcl`` sets each SRAM's read flop at the x of its DOUT pin,
  on the first of the three rows past the pin's clearance strip that is free
  at that x. The long-life views hold a DOUT pin to 51 fF, and left to the
  placer the read flops land up to 500 um from the pins, where the resizer
  buffers the DOUT nets. On the two-port read, which has about 0.5 ns to
  spare, those buffers cost 0.47 ns.

Top pins
--------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Placement
   * - ``dig_*``
     - West
     - Within 100 um of the die's middle height
   * - ``m_axis0_*`` to ``m_axis3_*``
     - East
     - Each pin at the height of its partition's own ``m_axis_*`` pin, with
       the same Metal3 shape, so stream 0 is northmost
   * - ``clk``, ``rst_n``
     - South
     - Within 10 um of the corridor's centre
   * - ``s_axi_*``
     - South
     - From 200 um to 200 um short of the corridor
   * - ``scan_*``
     - South
     - East of the clock pin

The stream pins are set by ``place_pin`` in the macro script, once the
partitions are placed. The other constraints are in ``channelizer_pins.tcl``.

Top power grid
--------------

The top grid has Metal1 rails (0.44 um), vertical TopMetal1 straps (2.2 um at
a 75.6 um pitch) and horizontal TopMetal2 straps (5 um at a 30 um pitch, each
VSS strap 15 um below its VDD strap). Both strap layers run to the die
boundary, where the block is fed, and every layer stops at the keep-out's
obstructions.

The partitions' abstracts obstruct Metal1 to TopMetal1, so the top's
TopMetal1 straps stop at each partition and its TopMetal2 straps pass over it.
A macro grid joins those TopMetal2 straps to the partition's TopMetal1 supply
pins with ``add_pdn_connect`` alone.

The core grid's TopMetal2 straps also pass over the top's SRAMs, and a macro
grid with ``add_pdn_connect`` alone drops stacked vias from them to the SRAMs'
vertical Metal4 supply pins. A macro grid with straps of its own is cut off
from the core grid, because the core grid stops at its edge. The macro
placement puts each SRAM at a height where a VDD strap crosses the middle of
its lower VDD pin band, so that the strap 30 um above crosses its other band.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - VDD strap centres (from the macro's lower edge)
     - VSS strap centres
   * - Overlap buffer (2P 512x32)
     - R0
     - 23.5 um in the ``VDD!`` band (0 to 47.0 um), then every 30 um, six of
       them whole in the ``VDDARRAY!`` band (53.4 to 219.8 um)
     - 8.5 um, then every 30 um
   * - Delay lines (1P 64x64)
     - MX
     - 9.45 um in the ``VDDARRAY!`` band (0 to 18.9 um) and 39.45 um in the
       ``VDD!`` band (25.5 to 64.4 um)
     - 24.45 and 54.45 um

Placed results
--------------

Both levels were placed with the current RTL and timed at the aged slow
corner with ideal clocks and placement parasitics. The top's figures rest on
the partition's abstract, so they are estimates. Hold is not repaired before
the clock tree, and the congestion figures are the global placer's estimate,
since global routing has not been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``channel_group``
     - ``channelizer``
   * - Die
     - 1,600 x 684.18 um
     - 4,091.04 x 2,921.94 um
   * - Placed instances
     - 31,157
     - 43,412 and 4 partitions
   * - Cell and macro area, utilization
     - 595,065 um2, 55%
     - 5,317,750 um2, 45% (partitions included)
   * - Worst setup slack, TNS
     - +1.09 ns, 0
     - +0.08 ns, 0
   * - Worst path
     - ``u_inverse_fft/u_twiddle_4`` multiplier, first stage
     - Delay-line write select into ``u_forward_fft/u_stage_2``
   * - Two-port SRAM read
     -
     - +0.54 ns, read flop at the pin
   * - Overflowed tiles, weighted congestion
     - 3.2%, 1.19
     - 3.8%, 1.10

Routed partition
----------------

The partition was routed to GDS in run ``channel_group_route_2`` and judged
by a whole ``signoff run`` (flow commit f24d04a, RTL 063068c), which ends
SIGNOFF OPEN with one SRAM mask pin 9 ps over its slew limit. The flow's own
figures are extracted, with one RC extraction for both flow corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global-route usage, overflow
     - 21%, none
   * - Routing violations after the ECO, antenna violations
     - 0, 0
   * - Design area, utilization (flow's count)
     - 679,108 um2, 63%
   * - Worst setup and hold, flow's extraction
     - +0.46 ns, +0.14 ns
   * - Worst setup and hold, sign-off, every mode and corner
     - +0.56 ns, +0.14 ns
   * - Power on the workload, typical corner
     - 19.8 mW
   * - Clock trunk wire on Metal4 and Metal5 (0.40 um)
     - 96%, the rest is pin access
   * - SRAM clock slew at the slow corner
     - 0.036 to 0.094 ns

Floorplan check
---------------

``make check-floorplan`` holds both placed databases and the flow's top routing
layer to the floorplan and scan targets, and prints PASS or FAIL for each
item. It exits non-zero on any failure, or when it cannot read the database
or a setting. ``make check-floorplan-test`` runs it on bad copies of the
databases (a bank turned to MX, the keep-out moved 100 um west, the outline
narrowed to 2,611 um) and expects each to fail, and on the real databases,
which must pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Rule
   * - Both
     - Routing layers
     - ``MAX_ROUTING_LAYER`` at or below Metal5
   * - Both
     - Scan
     - Every register is an ``sg13g2_sdf*`` flop (clock gates aside), and
       once chains are stitched none holds over 250 flops
   * - Partition
     - Utilization
     - Cells and SRAMs over the core within 3 points of 54%, since placement
       repair adds about one point
   * - Partition
     - Macros
     - Both banks in R0 on the north edge, the weight SRAM in MX in the
       south-west corner, each within one row
   * - Partition
     - Pins
     - ``bin_*``, ``cfg_*`` and ``clk`` west, ``m_axis_*`` east
   * - Top
     - Outline
     - Width over height within 0.05 of 1.4
   * - Top
     - Keep-out
     - A 150 x 150 um hard placement blockage centred within 1 um of
       (0.35 W, 0.6 H), an obstruction over it on every routing layer, and no
       instance or supply shape inside it
   * - Top
     - Partitions
     - Four instances in one column, ``u_group0`` to ``u_group3`` from north
       to south, channels over 0 and at most 35 um, the column within 50 um
       of the east edge, and a corridor of at least 130 um
   * - Top
     - Pins
     - ``dig_*`` west, ``m_axis*`` east, ``s_axi_*``, ``clk``, ``rst_n`` and
       ``scan_*`` south, ``clk`` within the corridor, and each stream's pins
       beside its own partition and south of the stream before it

Scan chains
-----------

Every flop is swapped for its scan twin after the floorplan, and
``scan_stitch.tcl`` stitches the chains after global placement, when every
flop has a location. ``SCAN_PLAN`` in each level's ``config.mk`` gives the
chains of each clock domain. The flops of a domain are cut into bands of equal
count across the scan pins' edge, and each chain runs out along one half of
its band and back along the other. A chain that would end on a synchronizer's
first stage ends one flop earlier, so that ``scan_out`` is never driven by a
stage that can go metastable.

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Flops
     - Chains
     - Flops a chain
   * - Partition
     - ``clk``
     - 3,404
     - 16 (``scan_in[15:0]``)
     - 212 to 213
   * - Top
     - ``clk``
     - 4,818
     - 20 (0 to 19)
     - 240 to 241
   * - Top
     - ``s_axi_aclk``
     - 192
     - 1 (20)
     - 192
   * - Top
     - ``dig_clk``
     - 590
     - 3 (21 to 23)
     - 196 to 197

The top's ports 24 to 87 carry the partitions' chains straight through. The
figures are from the placed databases of commit 6423a4f. ``make scan-shift``
traces and shifts every chain on the final netlists (see the verification
section of the README).

Clock tree
----------

The tree is built by the stock tree builder with clusters of at most 8 sinks,
because the long-life views keep the kit's fanout limit of 8, and buffers at
most 100 um apart. ``post_cts.tcl`` then gives every clock net that drives
only tree buffers, inverters and clock gates the ``clock_trunk`` rule
(0.40 um wide and 0.42 um apart on Metal4 and Metal5, twice the minimum), and
the global router keeps clock nets on those two layers. It reads the
constraints again with the tree built, so that the port budgets count from
the registers' mean clock arrival, and repairs setup with a 0.05 ns margin
and hold with a 0.20 ns margin, since extraction later takes about 0.13 ns of
hold from the global-route estimate at the fast corner.

At the top, the tree builder puts the SRAMs and the partitions on one macro
tree, and a partition's clock pin must be reached earlier than a register by
the partition's own latency. ``channelizer_pre_cts.tcl`` therefore takes the
four SRAM clock pins off the clock net before the tree is built, and
``channelizer_sram_clocks.tcl`` gives each a copy of the nearest register leaf
buffer, fed from that leaf's own input net and placed beside the pin. The
partitions are then balanced against the top's registers at the slow corner,
counting the mean of the latencies that the partition's slow view gives
(``BALANCE_BLOCK``). Buffers go at the register tree's root while the latest
partition is more than 0.10 ns behind, and at a partition's clock pin while it
is more than 0.10 ns ahead. ``axi_clk`` is balanced to ``core_clk`` by buffers
at its port (``BALANCE_CLOCKS``).

Routing, fill and ECO
---------------------

At the top, ``channelizer_boundary_diodes.tcl`` puts an antenna diode
(``sg13g2_antennanp``) beside each partition input and beside each top gate
that a partition output drives, before global routing. The partition's
abstract carries no antenna figures, so the router's own check cannot see a
gate inside a partition that a top net reaches, nor a top gate whose only path
to a partition's driver is through a higher metal.

Global routing repairs the design and timing again and inserts antenna
diodes. After detailed routing, ``route_antennas.tcl`` repairs the antennas
that are left, in at most five rounds. A second detailed route on a routed
block reads the trunk wires under their non-default rule as violations, rips
them up and leaves some of them open, so the trunk nets go without their rule
while the router runs again and get it back after. At the top the rounds run
in ``antenna_rounds.tcl`` through ``trunk_guard.tcl``, which also reads every
trunk wire before and after the router and routes a changed trunk again from
nothing under its rule (see the ECO below); the partition still uses
``route_antennas.tcl``, without that check. Fill cells
(``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap) are placed after detailed
routing. The final report stops before the stock script opens its GUI, which
hangs without a display.

Hold is met again on the routed database by ``eco_hold.tcl``. It reads the
extracted parasitics, takes the fill out, buffers any scan port still without
a buffer, repairs slew 20% inside each limit (``ECO_SLEW_MARGIN``; sign-off's
maximum-RC corner reads 1.12 times the nominal capacitance that the flow
extracts) and hold with a 0.10 ns margin, and legalizes only the new and
resized cells. No trunk net and no cell on one is changed. The router runs
through ``route_keeping_trunks`` (``trunk_guard.tcl``): the trunk nets go
without their rule while it runs, so that their wires are taken as they
stand, and every trunk wire is compared before and after; a trunk that the
router changed (it had left two of them open on the second routed top) is
routed again from nothing under its rule with the rule taken off the others,
up to three rounds, and the script fails if one is still changed. On the
third routed top the router changed 363 of 371 trunks in its first pass, and
rerouting them in the routed design left 340 spacing markers that sign-off
finds and the router does not (run ``channelizer_route_3``); this is open. The wires of every net of a new,
moved or resized cell are destroyed and rerouted incrementally, antennas are
repaired, fill is placed again, and the ``eco`` variant is written, whose
final report, netlist, SPEF and GDS are the level's results.

Routing layers
--------------

Signals are routed on Metal1 to Metal5. The tracks of Metal1 to Metal5 are set
to the cells' grid (0.48 um in x, 0.42 um in y), and the global router keeps
20%, 35%, 50%, 85% and 85% of the capacity of Metal1 to Metal5.

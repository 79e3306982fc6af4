Integration
===========

The channelizer is handed over as a routed block, 4,091.04 x 2,921.94 um,
with its four partitions already placed inside it. You connect it at the chip
top by its ports alone, which :doc:`interface` lists. For implementation you
time it by its Liberty views. For sign-off you time it from its own netlist,
parasitics and constraints, which reproduce the block's sign-off.

Hand-over
---------

``make handover``, run after ``make signoff``, collects the files below into
``build/handover`` and lists each with its SHA-256 in ``MANIFEST.sha256``.
The block's files are under ``channelizer/`` and the partition's under
``channel_group/``, with ``LEVEL`` standing for the level's name.

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - Corner or mode
   * - ``LEVEL.gds``
     - Layout. The block's GDS holds the partitions and the kit's SRAMs.
     -
   * - ``LEVEL.lef``
     - Abstract for placement and routing
     -
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Netlist without and with supply pins
     -
   * - ``spef/LEVEL_rc_max.spef``
     - Parasitics of the sign-off extraction at maximum RC
     - ``slow_1p08V_125C``, ``slow_1p08V_125C_aged``
   * - ``spef/LEVEL_rc_min.spef``
     - Parasitics at minimum RC
     - ``fast_1p32V_m40C``, ``fast_1p32V_m40C_aged``
   * - ``spef/LEVEL_rc_nom.spef``
     - Parasitics at nominal RC
     - ``typ_1p20V_25C``
   * - ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``
     - Constraints, with the port budgets resolved
     - ``func``, ``shift``
   * - ``lib/LEVEL_CORNER.lib``
     - Timing view
     - each of the five corners, mode ``func``
   * - ``channelizer/lib/channelizer_CORNER_transitions.csv``
     - Input transitions up to which each view of the block holds
     - each of the five corners
   * - ``longlife/longlife.py``
     - Long-life set-up, which derives the aged and derated Liberty of the
       kit's cells and SRAMs
     - all
   * - ``integration.rst``
     - These notes
     -
   * - ``NOTE.md``
     - One-page note of fresh and aged slack at every corner, at each level
       and flat, and of grid current density, static drop and power
     -

The Liberty of the kit's cells and SRAMs is not handed over. Run
``longlife/longlife.py --out FOLDER`` with the kit installed (``PDK_ROOT``
and ``FLOW_HOME`` set) to derive it for the five corners. The partition's
views are the ones that the block's own sign-off read. You need them only to
time the block from its netlist.

The three SPEF files of a level come from one extraction and differ only in
their capacitance unit (``*C_UNIT`` 1.12, 1 and 0.88 pF), so your reader must
honour that unit.

Timing
------

Each SDC holds the level's clocks, uncertainties, case analysis, exceptions
and 5% on-chip variation, the driver (``sg13g2_buf_4``) and load (15 fF) at
every port, and the port budgets. A budget counts from the clock arrival at
one register of its clock (the ``-reference_pin`` of each
``set_input_delay`` and ``set_output_delay``), which lies nearest the mean
arrival over all the level's registers at all five corners. The file reads
no other file and names no path. At the chip you keep the clocks and
exceptions and replace the drivers, loads and budgets by your own paths.

The block's sign-off also turns on recovery and removal checks and the
inferred clock-gating checks, which are timer settings outside SDC. Turn them
on in your own run too.

``make handover-replay`` times each level from the handed netlist, SPEF and
SDC, at the block also the partition's handed views, with the Liberty that
the handed ``longlife.py`` derives, and nothing else. It must give each
level's worst setup and hold slack of its sign-off within 10 ps. On run
``channelizer_route_8`` (release 1.0) it gave, in ns:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, sign-off
     - Setup, replay
     - Hold, sign-off
     - Hold, replay
   * - ``channel_group``
     - ``func``
     - ``slow_1p08V_125C_aged``
     - +0.5570
     - +0.5566
     - +0.5048
     - +0.5052
   * - ``channel_group``
     - ``func``
     - ``fast_1p32V_m40C``
     - +2.3625
     - +2.3622
     - +0.1400
     - +0.1400
   * - ``channel_group``
     - ``shift``
     - ``slow_1p08V_125C_aged``
     - +26.5464
     - +26.5460
     - +0.5048
     - +0.5052
   * - ``channel_group``
     - ``shift``
     - ``fast_1p32V_m40C``
     - +28.5211
     - +28.5207
     - +0.1400
     - +0.1400
   * - ``channelizer``
     - ``func``
     - ``slow_1p08V_125C_aged``
     - +0.2168
     - +0.2169
     - +0.3563
     - +0.3562
   * - ``channelizer``
     - ``func``
     - ``fast_1p32V_m40C``
     - +2.5579
     - +2.5577
     - +0.0937
     - +0.0938
   * - ``channelizer``
     - ``shift``
     - ``slow_1p08V_125C_aged``
     - +5.9676
     - +5.9676
     - +0.3563
     - +0.3562
   * - ``channelizer``
     - ``shift``
     - ``fast_1p32V_m40C``
     - +7.5999
     - +7.5999
     - +0.0937
     - +0.0938

The largest gap is 0.4 ps. ``make handover-replay-test`` shows the replay
failing on an SDC with one port's budget dropped, on the minimum-RC SPEF at
the slow corner, on an SDC that sources a file and on a missing SDC.

Timing views
------------

The block's views are written from the flat design, both levels' netlists
and sign-off parasitics in one session, in mode ``func``, one corner a file.
Each input is taken at the transition that the SDC's ``sg13g2_buf_4`` gives
on that input's own net in the block, measured at the slowest pin that the
net drives. ``write_timing_model`` takes setup constraints, the late clock
arrival (hold constraints, clock-to-output arcs, ``max_clock_tree_path``) at
that transition and hold constraints and the early clock arrival (setup
constraints, ``min_clock_tree_path``) at the ideal transition. A view
therefore holds for any transition at a pin from ideal up to the pin's value
in ``channelizer_CORNER_transitions.csv``, and your run must check that every
input of the block, clocks included, stays within it. Each input pin of a
view carries the larger of its rising and falling value as its
``max_transition``, so that your tools report a slower one. The largest values in
the hand-over of run ``channelizer_route_8`` (release 1.0) are:

.. list-table::
   :header-rows: 1

   * - Inputs
     - ``slow_1p08V_125C_aged``, ns
     - ``fast_1p32V_m40C``, ns
   * - ``clk``
     - 0.179
     - 0.066
   * - ``s_axi_aclk``
     - 0.036
     - 0.015
   * - ``dig_clk``
     - 0.260
     - 0.078
   * - Digitizer data, ``dig_rst_n``
     - 0.046
     - 0.018
   * - AXI4-Lite, ``s_axi_aresetn``
     - 0.068
     - 0.025
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[23:0]``
     - 0.047
     - 0.019
   * - ``scan_in[87:24]``
     - 0.663
     - 0.165

The partitions' scan inputs drive long nets inside the block, hence their
slow transitions. Taking the early side at the ideal transition keeps the
views safe for an input that you drive more sharply than ``sg13g2_buf_4``
does. In a trial on run ``channelizer_route_6``, at
``slow_1p08V_125C_aged`` it made the hold constraints 15 to 141 ps larger
and the setup constraints 24 to 99 ps larger than at the
driver's own transition (4 to 31 ps and 7 to 24 ps at ``fast_1p32V_m40C``).

Every setup and hold constraint at the block's inputs includes the SDC's 5%
on-chip variation. ``write_timing_model`` times the paths from the inputs
without the derates, so each constraint is measured again in the same session
from the worst path of a normal search, with the clock uncertainty at zero,
and written into the view (``flow/scripts/view_constraints.tcl``, which also
writes the partition's views). A setup constraint is the late data delay less
the early capture latency plus the register's setup time, and a hold
constraint the late capture latency plus the hold time less the early data
delay. The view is refused, and ``make handover`` fails, unless the search
finds exactly the constraints that the view holds, each captured at the first
rising edge of its clock after the launch. On run ``channelizer_route_8``
this rewrote all 754 values at each corner. The largest change a corner, in
each case the setup constraint of a scan input that feeds a partition's
chain, was:

.. list-table::
   :header-rows: 1

   * - Corner
     - Change, ns
     - Input
   * - ``slow_1p08V_125C_aged``
     - +0.304
     - ``scan_in[28]``
   * - ``slow_1p08V_125C``
     - +0.285
     - ``scan_in[28]``
   * - ``typ_1p20V_25C``
     - +0.180
     - ``scan_in[28]``
   * - ``fast_1p32V_m40C``
     - +0.125
     - ``scan_in[33]``
   * - ``fast_1p32V_m40C_aged``
     - +0.133
     - ``scan_in[33]``

The partition's handed views, which the block's own build and sign-off read,
are written the same way by ``flow/scripts/write_views.tcl``: each input's
setup constraint at the largest transition that the block gives that pin over
the four instances (with a margin), its hold constraint at the ideal edge,
and every input constraint measured again with the derates. Each view reads
the partition's extraction with the capacitance of its corner's RC corner,
1.12 times at the slow corners and 0.88 times at the fast ones, as the
partition's SPEF files do. Each input pin of a view carries a
``max_transition`` equal to the transition at which its setup constraint was
written, so the block's repair and its sign-off hold every net that drives a
partition input to it, and so must your run if it times through these views.
The partition's abstract gives each input pin an ``ANTENNAGATEAREA``: the gate
area that the pin reaches inside the partition, less the partition's own wire
up to the pin's layer taken at that layer's cumulative ratio of 200, because
the block's antenna check reads no partial metal area of a macro pin.

Every clock-to-output arc, in the block's views and in the partition's, is
a delay of its corner without the derates. Each output has two: a late arc
at the clock input's largest transition and an early arc at its smallest
(the ideal edge for the block's clocks). Both hold in every state, and each
carries an always-true ``when`` condition, ``"!0"`` on the late arc and
``"1"`` on the early one, because OpenSTA otherwise times one of them for
both setup and hold. Your timer must take the later arc for setup and the
earlier for hold; one that treats conditional arcs otherwise reads only
one of them. Your run's
``set_timing_derate -cell_delay`` applies to the arcs of a view as to any
cell (OpenSTA times an arc of 3.174 ns at 3.015 ns with an early derate of
0.95), so with the SDC's 5% derates the two arcs give late and early
arrivals at an output as the flat design does, less the spread between the
block's own early and late paths to that output. A trial on the flat design of run
``channelizer_route_6``, set up as for the views, compared each output's
earliest arrival with the derates against its latest without them. The
block's outputs can change earlier than the views state by:

.. list-table::
   :header-rows: 1

   * - Outputs
     - ``fast_1p32V_m40C``, ns
     - ``slow_1p08V_125C_aged``, ns
   * - ``m_axis<p>_*``
     - 0.112 to 0.117
     - 0.297 to 0.311
   * - AXI4-Lite
     - 0.092 to 0.105
     - 0.240 to 0.275
   * - ``scan_out[23:0]``
     - 0.080 to 0.118
     - 0.236 to 0.320
   * - ``scan_out[87:24]``
     - 0.108 to 0.153
     - 0.289 to 0.408

With the arcs derated by 0.95 on the early side, the block's own spread
between early and late remains, up to 0.022 ns at ``fast_1p32V_m40C`` and
0.094 ns at ``slow_1p08V_125C_aged``, and a hold check through the views is
optimistic by that much. Keep that margin at the receivers of the block's
outputs when you time through the views. For sign-off, time the block from
its netlist, SPEF and SDC as described under Timing, which carries the
variation on both sides.

No view of mode ``shift`` is handed over: the block's own sign-off times scan
shift at 25 MHz at every corner, and the ``func`` views carry the
``scan_in`` and ``scan_out`` arcs with ``scan_en`` and ``scan_mode`` held
low. The ``shift`` SDC is there for a run that times the block from its
netlist.

Clocks
------

``s_axi_aclk`` must be ``clk`` divided by two, with every rising edge at the
block's ``s_axi_aclk`` port within 0.10 ns of the matching ``clk`` edge at the
``clk`` port, early or late, at every corner. The block's timing views
describe port arcs only and cannot show the paths between the two clocks, so
you must check this offset in the chip's own timing run, for example as the
difference of the two ports' clock arrivals reported at the same edge. The
block's sign-off already includes the 0.10 ns in its uncertainty between
``core_clk`` and ``axi_clk``.

``dig_clk`` is asynchronous to both and needs no relation.

Resets
------

Drive each reset low for at least its minimum length (16 ``clk`` cycles for
``rst_n``, 4 ``s_axi_aclk`` cycles for ``s_axi_aresetn``, 4 ``dig_clk``
cycles for ``dig_rst_n``) with its clock running. ``rst_n`` and
``s_axi_aresetn`` are sampled by synchronizers, so a shorter pulse may be
missed. ``dig_clk`` may be stopped, or start after power-up, while
``dig_rst_n`` is low; the 4 cycles count once it runs.

Test
----

Hold ``scan_mode`` and ``scan_en`` low in functional use. In test mode every
reset comes straight from its port and each of the 88 chains shifts on its
own, at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
   * - 0 to 19
     - ``clk``
     - 240 or 241
   * - 20
     - ``s_axi_aclk``
     - 192
   * - 21 to 23
     - ``dig_clk``
     - 196 or 197
   * - 24 to 87 (chain ``24 + 16p + i`` is chain ``i`` of partition ``p``)
     - ``clk``
     - 212 or 213

You can group the chains as your test controller needs. A chain that you
join to one of another clock needs a lock-up latch between them, because the
block's sign-off times each chain against its own clock only.

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``clk``, ``rst_n``, AXI4-Lite, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``
     - South
     - Metal2
   * - Digitizer
     - West
     - Metal3
   * - Output streams, stream 0 northmost
     - East
     - Metal3

``VDD`` and ``VSS`` are the block's straps, and you feed them at their ends
on the outline. The TopMetal2 straps run east to west, 5.0 um wide at a
30 um pitch, and end on the west and east edges (96 for ``VDD``, 97 for
``VSS`` on each edge). The TopMetal1 straps run north to south, 2.2 um wide
at a 75.6 um pitch, and end on the north and south edges (54 a net on each
edge). The block's static drop at sign-off, 0.13% at the top and 0.10% in a
partition, was solved with ideal supplies on its TopMetal2 pins, so the drop
of your grid up to them adds to it.

The abstract obstructs Metal1 to TopMetal2 over the whole outline, and
TopMetal2 is the kit's top metal, so you can route nothing over the block.

Monitor keep-out
----------------

The keep-out for the chip's aging and process monitor is the box from x
1,356.86 to 1,506.86 um and y 1,678.16 to 1,828.16 um in block coordinates
(150 x 150 um). In the block's final database it is a hard placement
blockage with a routing blockage over it on all seven routing layers, Metal1
to TopMetal2. Nothing else lies inside: no instance, and no signal wire, via,
supply shape, pin or fill shape on any layer. ``make handover`` checks this
with ``scripts/keepout_contents.tcl`` and stops if anything is found, and
``make handover-keepout-test`` shows the check failing on a box over the
logic.

The abstract obstructs the box like the rest of the outline, so as handed
over the block offers no route into the box. A monitor placed there needs its
connections and an opening in the abstract agreed with the block's owner.

Metal fill and density
----------------------

Neither level's GDS holds metal fill, and neither level's sign-off ran the
kit's density rules. Fill and density over the block are the chip's, to add
and check with the rest of the chip.

Weights
-------

The weight memories are RAMs and are not cleared by reset. Load both pages of
every partition before you select them.

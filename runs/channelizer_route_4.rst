Both levels, fourth routed pass: trunks at full width
=====================================================

Both levels were built again by ``make`` at RTL commit 063068c and flow
commit 33bb466, with eight threads: the partition from global routing, the
top from synthesis (the partition's abstract changed). Sign-off ran on each
level in turn, the partition's first.

Traces on the third pass
------------------------

**What the router does to the trunks.** A probe on the third pass's routed
top (``base/5_route.odb``) read every trunk wire's shapes, took the
``clock_trunk`` rule off and ran the detailed router once more, as the
antenna rounds and the ECO do. The router kept every trunk's centre lines
and vias, but wrote 349 of the 371 trunk nets back at 0.20 um:

.. code-block:: text

   NET clk before 14 after 14
     - ('Metal4', 'W', 1969240, 640, 1969640, 540200)
     + ('Metal4', 'W', 1969340, 640, 1969540, 540200)

The earlier guard compared the wire's encoding, saw every such trunk as
changed and routed them all again from nothing in the routed design. Those
fresh routes are where the 340 spacing markers came from: a spacing scan of
the trunks' Metal4 and Metal5 shapes against every other net's wires finds
225 conflicts under 0.21 um on the third pass's final top, most of them
between two trunks routed again in the same round.

The partition's antenna round had taken the rule off in the same way, and
measured by drawn width, all 27,717 um of its Metal4 and Metal5 trunk wire
was 0.20 um in the third pass. The 96% at 0.40 um given in
:doc:`channel_group_route_2` did not measure the drawn width.

**Fix.** ``trunk_guard.tcl`` now copies each trunk wire into its net's global
wire before the router runs (the detailed router neither reads nor writes
it), compares centre lines and vias afterwards, and gives back the copy at
full width where they are unchanged. Only a trunk whose paths the router
really changed is routed again. On the third pass's routed top, with the
antenna round's router settings, all 371 trunk wires came back identical to
the first route, with no spacing conflict in the scan. Both levels now use
the guard in their antenna rounds, and the final report gives the trunk wire
by drawn width. The probe and the spacing scan are scratch scripts of this
investigation and are not part of the flow.

**Partition slew.** The ECO's ``repair_design`` warned EST-0027: its new nets
have no extracted wire and are timed as if they had none, so it chose
``sg13g2_buf_1`` for wire buffers that then drove long routes. The ECO now
leaves ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of its slew repair
(``ECO_REPAIR_DONT_USE``), and the ten wire buffers are ``sg13g2_buf_8``.

**Top floorplan.** Rows now stop 4 um from every block (they start at
894.72 um beside the overlap buffer SRAM, which ends at 890.29 um), and the
keep-out's centre is taken to 0.01 um. A floorplan built with the new scripts
has no supply shape off the 5 nm grid.

The partition
-------------

.. image:: images/channel_group_route_4.png
   :width: 600

.. code-block:: text

   trunk_guard: round 0, 203 trunk wires given back at full width, 0 trunk nets changed by the router:
   antenna_rounds: 1 rounds, 0 trunk nets routed again
   final: trunk wire on Metal4 and Metal5 at 0.40 um: 27771 um
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 17 nets.
   trunk_guard: round 0, 203 trunk wires given back at full width, 0 trunk nets changed by the router:
   final: trunk wire on Metal4 and Metal5 at 0.40 um: 27771 um

The whole ``signoff run`` (with ``--record``, four threads):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 903 s
           fail rules/Metal_Spacing/Metal5: 2 ...: clknet_0_capture_clk and u_transpose_bank/net13387 at 195.147 564.320 um, ...
   FAIL  electrical   31 of 32 items passed, 1911 s
           fail pending/slew/*: nothing fails under the pending row channel_group:electrical:slew/*: remove the row
   PASS  slack        70 of 70 items passed, 1914 s
   PASS  ir           2 of 2 items passed, 2065 s
   FAIL  drc          3 of 5 items passed, 4807 s
           fail rule/M5.b: 1 ... at (195.15, 564.32) in channel_group
           fail rule/M5.e: 1 ... at (195.15, 564.32) in channel_group
   SIGNOFF FAIL channel_group (not signed off): 25 passed; failed: routing, drc, electrical

Every pin now meets its slew limit: the worst is
``u_transpose_bank/u_bank1/u_macro/A_DIN[33]`` at 0.586 ns against 0.595 ns
at the aged slow corner, so the pending row was removed. LVS, the other
checks and the kit's DRC deck with its extra rules pass, apart from one
conflict.

That conflict is a Metal5 wire of ``u_transpose_bank/net13387``, one of the
nets that the ECO routed again, 0.12 um from the 0.40 um trunk
``clknet_0_capture_clk``. In a detailed route after the first, the router
takes a routed trunk wire at the default 0.20 um whatever rule the net
carries, and keeps new wires 0.21 um from that. Three ways around it were
tried on the partition's final database, each routing only this net again
with three threads:

.. list-table::
   :header-rows: 1

   * - Trunks during the route
     - Result
   * - A rule of 0.40 um width and 0.21 um spacing
     - trunks kept exactly; the net again 0.12 um from the trunk
   * - A rule of 0.40 um width and 0.34 um spacing, or their own rule (0.42 um)
     - 59 violations against the routed design that the router did not
       clear; stopped
   * - Made special, with their shapes drawn as obstructions
     - DRT-0218 (guide not connected) on the clock nets; stopped
   * - Rule off, with the conflicting wire's own footprint blocked on Metal5
     - routed without violations; the spacing scan, with the trunks at their
       drawn width, finds no conflict

The last works because the blocked footprint lies where the router itself
had put a legal wire, so the block is legal against the trunk as the router
reads it, and the net has to take another track. It is not yet a stage of
the flow: the guard keeps the trunks' width, but not yet other nets clear of
it, and the conflict is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - This pass
   * - Global-route usage, overflow
     - 21%, none
     - 20.6%, none
   * - Worst setup and hold, flow's extraction, after the ECO
     - +0.51 ns, +0.14 ns
     - +0.50 ns, +0.14 ns
   * - Worst setup and hold, sign-off
     - +0.56 ns, +0.14 ns
     - +0.56 ns, +0.14 ns
   * - Trunk wire on Metal4 and Metal5 at 0.40 um
     - none (27,717 um at 0.20 um)
     - 27,771 um, all of it
   * - Worst slew, aged slow corner, sign-off
     - 0.852 ns (6 pins over 0.595 ns)
     - 0.586 ns (none over)
   * - Metal spacing, sign-off routing and DRC
     - clean
     - one conflict (2 routing, 2 DRC markers)
   * - Design area, utilization (flow's count)
     - 679,166 um2, 63%
     - 679,304 um2, 63%
   * - Static IR drop, sign-off
     - 0.10%
     - 0.10% (1.21 mV on VSS)

The top
-------

.. image:: images/channelizer_route_4.png
   :width: 600

.. code-block:: text

   macros: keep-out x 1356.86 to 1506.86, y 1678.16 to 1828.16, corridor 944.02 um
   channelizer_tapcell: 25 rows cut again around the blocks
   boundary_diodes: 432 at partition inputs, 348 at gates that partitions drive
   Total          5580388        351414            6.30%             0 /  0 /  0
   trunk_guard: round 0, 377 trunk wires given back at full width, 2 trunk nets changed by the router: dig_clk clknet_0_dig_clk
   trunk_guard: round 1, 377 trunk wires given back at full width, 0 trunk nets changed by the router:
   trunk_guard: round 0, 379 trunk wires given back at full width, 0 trunk nets changed by the router:
   antenna_rounds: 2 rounds, 2 trunk nets routed again
   eco_hold: 379 trunk nets and 1170 cells on them kept
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco_hold: 1 antenna repair rounds, 4 trunk nets routed again
   final: trunk wire on Metal4 and Metal5 at 0.40 um: 66505 um

In each round the router changed the paths of at most two trunk nets, which
were routed again under their rule; every other trunk got its own wire back.
All 66,505 um of the top's Metal4 and Metal5 trunk wire is drawn at 0.40 um.
The spacing scan of the investigation finds no trunk conflict in the final
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - This pass
   * - Global-route usage, overflow
     - 6.3%, none
     - 6.3%, none
   * - Worst setup, flow's extraction, after the ECO
     - +0.41 ns
     - +0.37 ns
   * - Worst hold, flow's extraction, after the ECO
     - +0.11 ns
     - +0.09 ns
   * - Trunk nets routed again from nothing (antenna rounds, ECO)
     - 363, 363
     - 2, 4
   * - Design area, utilization (flow's count)
     - 5,471,536 um2, 46%
     - 5,473,182 um2, 46%
   * - Flow's IR analysis, default activity, worst drop
     - 19.6 mV VDD, 13.3 mV VSS
     - 33.8 mV VDD, 34.3 mV VSS

The flow's own IR analysis, with its default activity, reads nearly twice the
drop of the third pass, although the grid's drawing is unchanged apart from
the rows' ends. Its cause was not traced; the sign-off check below solves the
grid with the workload's activity.

Sign-off of the top
-------------------

The whole ``signoff run`` (with ``--record``, 12 threads) was started once
the partition's had ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2447 s
   PASS  electrical   31 of 31 items passed, 2954 s
   PASS  slack        70 of 70 items passed, 2966 s
   PASS  ir           2 of 2 items passed, 3697 s
   ERROR lvs          12 of 13 items passed, 3822 s
           error inside/channel_group: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  power        5 of 5 items passed, 2744 s
   FAIL  drc          3 of 6 items passed, 6341 s
           fail rule/M5.b: 4 ... at (2646.03, 605.90) in channelizer, (2646.03, 1324.10) in channelizer, (2646.03, 2042.30) in channelizer and 1 more
           fail rule/M5.e: 4 ... at (2646.03, 605.90) in channelizer, ...
           fail rule/metal1_pin_Offgrid: 9216 ... at (4008.69, 2845.82) in channelizer, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail channel_group: build/signoff/channel_group/report.json says FAIL
   SIGNOFF FAIL channelizer (not signed off): 27 passed; failed: drc, lvs, levels

Routing is clean, so the top's pending rows for routing and DRC, written for
the 340 trunk markers, were removed before this run. The NW.b1 markers beside
the overlap buffer SRAM and the off-grid supply shapes at the keep-out are
gone. The Metal5 markers are the partition's one conflict, once in each
instance. The 9,216 ``metal1_pin`` shapes off the 5 nm grid (2,304 in each
partition) all lie, by their marker positions, inside the outlines of the
partitions' kit SRAMs: the two transpose banks along the north edge and the
weight memory in the south-west corner. The command leaves the kit's SRAMs
unchecked at the level that places them, so the partition's own run did not
report them, but it checks them inside the partitions' GDS at the top. This
is listed as a ``tool:`` row.

``lvs`` and ``levels`` read the partition's report, which says FAIL: its
``electrical`` check failed only on the slew row that this pass made stale,
and that row was removed after the partition's run. The partition has to be
signed off again before the top's ``lvs`` and ``levels`` can be judged.

Setup holds at every corner, but the worst path,
``u_group0/cfg_ack`` to ``u_axi_slave/s_axi_rdata[24]``, has +0.55 ns at the
fresh slow corner and +0.048 ns at the aged one (the third pass's worst was
+0.39 ns). The path runs through two delay cells that the ECO put in as fanout
buffers (see flat timing below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - This pass
   * - Routing markers (sign-off)
     - 340 spacing
     - none
   * - DRC main rules
     - 370 Metal4/5 spacing, 29 NW.b1, 220 off-grid
     - 8 Metal5 spacing (partitions), 9,216 ``metal1_pin`` off-grid (inside the partitions' kit SRAMs)
   * - Worst setup, hold (sign-off)
     - +0.39 ns, +0.09 ns
     - +0.048 ns, +0.094 ns
   * - Static IR drop, power
     - passed, 161.3 mW
     - 0.13% (1.51 mV on VDD), 161.7 mW

The project's own checks on this pass: ``make scan-shift`` passes at both
levels (``SCAN SHIFT PASS channel_group: 16 chains, 3404 flops, 10560 bits
compared`` and ``SCAN SHIFT PASS channelizer: 88 chains, 19216 flops, 65472
bits compared``), ``make check-floorplan-final`` passes every item at both
levels, and ``make current-density`` passes at both levels, worst 23.3% of
the table at the partition and 23.0% at the top, where every solver segment
is now matched to a drawn shape (1,920 and 2,008 Metal5 via-stack pads onto
the SRAMs, and 434 and 522 TopVia2 whose nodes lie off the via).

``make flat-timing`` on the two sign-off runs fails one of its ten sessions:

.. code-block:: text

   mode   corner                setup WNS   setup TNS  hold WNS    hold TNS core skew  axi skew  dig skew  core ins   axi ins   dig ins  verdict
   func   slow_1p08V_125C           0.285         0.0     0.375         0.0     0.464     0.025     0.331     3.494     3.618     1.808  PASS
   func   slow_1p08V_125C_aged      -0.03       -0.03     0.386         0.0     0.493     0.025     0.348     3.725     3.869     1.924  FAIL
   func   fast_1p32V_m40C           2.547         0.0     0.099         0.0     0.229      0.02     0.196     1.609     1.535     0.845  PASS
   FAIL setup axi_clk                  WNS -0.030 ns, TNS -0.030 ns, 1 failing endpoints, worst at u_axi_slave/s_axi_rdata[24]$_DFFE_PN0P_/D
   flat-timing: FAIL (1 of 10 sessions)

The failing endpoint is the end of the top's worst sign-off path, which
sign-off met by 0.048 ns through the partition's views; flat, with the
partition's own netlist and parasitics, it misses by 0.030 ns. The path
leaves a partition on ``cfg_ack`` and ends in the AXI read data register
on ``axi_clk``. Sign-off's report of it at the aged slow corner shows the
cause:

.. code-block:: text

     4   31.3243    0.2235    0.8581   17.2176 ^ fanout30049/X (sg13g2_dlygate4sd3_1)
     8   26.9285    0.1961    0.8795   18.0971 ^ fanout30048/X (sg13g2_dlygate4sd3_1)

With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` left out, the ECO's design
repair took delay cells as fanout buffers: two at the top, on this path,
and one (``fanout13395``) in the partition. The delay cells are to be left
out of that repair as well; the change rebuilds both levels from their ECO
and was not made in this pass. The miss is listed in ``signoff/pending``
under ``flat-timing``.

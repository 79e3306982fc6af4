Top level, third routed pass, and the partition's ECO again
===========================================================

The two faults left by run :doc:`channelizer_route_2` were traced on its
databases, and both levels were built again with the fixes, at RTL commit
063068c and eight threads: the partition from its ECO on the routed database
of run :doc:`channel_group_route_2`, the top from synthesis (its partition
views and GDS now follow the flow's work folder, which changed the synthesis
stamp; the netlist is that of the same RTL).

Traces on the second pass
-------------------------

**Open trunk nets.** The two nets that sign-off found open,
``clknet_7_88_0_clk_regs`` and ``clknet_7_3_0_clk_regs``, are whole in the
routed database before the ECO (``base/6_final.odb``) and open after it. The
ECO's detailed route, with the trunks' rule taken off, found 107 violations
near its 12 rerouted nets, and in repairing them it ripped up trunk wires
beside them: ``clknet_7_88_0_clk_regs`` lost its Metal4 run from 1,476.72 to
1,509.90 um at x 1,936.80 um, which joined the leaf buffer
``clkbuf_leaf_495_clk_regs`` to the net, and the router put nothing in its
place. Reading every trunk net's wire in both databases (371 nets) gives a
changed wire on exactly these two nets. ``trunk_guard.tcl`` now does this
around every later detailed route (the ECO and the top's antenna rounds) and
routes a changed trunk again from nothing under its rule; on the second
pass's two databases it flags the two open nets and no other.

**Rails inside partitions.** ``cut_rows`` keeps a row whole when the row holds
placed cells (ODB-0386), and the hub and read registers are placed before it
runs. It left 27 rows whole, and 25 of them ran on through ``u_group1`` or
``u_group2``, so their Metal1 rails crossed the partitions' obstructions;
sign-off named one place for each net and partition. ``channelizer_tapcell.tcl`` cuts those
rows around every block after ``cut_rows`` (25 rows cut again on this pass)
and fails if a row still crosses a block; the registers stand west of the
partitions, outside the cuts.

**Slew against sign-off's extraction.** Sign-off reads its maximum-RC corner
at 1.12 times the capacitance of the kit's nominal rules, which the flow
extracts, so a repair 10% inside a limit can end over it. The ECO at both
levels and the top from placement now repair slew 20% inside each limit.

The partition's ECO
-------------------

.. code-block:: text

   eco_hold: 203 trunk nets and 642 cells on them kept
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 17 nets.
   [INFO RSZ-0033] No hold violations found.
   eco_hold: 20 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   trunk_guard: round 0, 0 trunk nets changed by the router:
   eco_hold: 0 antenna repair rounds, 0 trunk nets routed again

Flow figures after it: setup +0.51 ns, hold +0.14 ns (fresh fast), design
area 679,166 um2 at 63%. Its views were written for every corner, each in a
session of its own.

The top's third pass
--------------------

.. image:: images/channelizer_route_3.png
   :width: 600

.. code-block:: text

   channelizer_tapcell: 25 rows cut again around the blocks
   scan_port_buffers: 48 scan ports buffered with sg13g2_buf_2
   pre_cts: 4 SRAM clock pins taken off the tree
   post_cts: 23 buffers ahead of axi_clk, 0.030 ns left to core_clk
   post_cts: 0 buffers at the register tree's root, partitions 0.037 ns behind
   boundary_diodes: 432 at partition inputs, 349 at gates that partitions drive
   Total          5579979        351592            6.30%             0 /  0 /  0
   trunk_guard: round 0, 363 trunk nets changed by the router: clk dig_clk ...
   trunk_guard: round 1, 0 trunk nets changed by the router:
   antenna_rounds: 1 rounds, 363 trunk nets routed again
   eco_hold: 371 trunk nets and 1128 cells on them kept
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 7 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   trunk_guard: round 0, 363 trunk nets changed by the router: clk dig_clk ...
   trunk_guard: round 1, 0 trunk nets changed by the router:
   eco_hold: 0 antenna repair rounds, 363 trunk nets routed again
   [INFO DRT-0199]   Number of violations = 0.

In both the antenna round and the ECO, the router's first pass changed the
wires of 363 of the 371 trunk nets (at the partition it changed none). The
guard routed all 363 again from nothing under their rule, and the second pass
changed none of the others. So the top's trunks are now those of the last
fresh route under the rule, not those of the first detailed route. Why the
top's router rewrites nearly every trunk wire while the partition's rewrites
none was not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (flow 48dfe77)
     - This pass
   * - Global-route usage, overflow
     - 6.3%, none
     - 6.3%, none
   * - Worst setup, flow's extraction, after the ECO
     - +0.43 ns
     - +0.41 ns
   * - Worst hold, flow's extraction, after the ECO
     - +0.10 ns
     - +0.11 ns
   * - Routing and antenna violations after the ECO
     - 0, 0
     - 0, 0
   * - Design area, utilization (flow's count)
     - 5,470,384 um2, 46%
     - 5,471,536 um2, 46%
   * - Flow's IR analysis, default activity, worst drop
     - 40.6 mV VDD, 116 mV VSS
     - 19.6 mV VDD, 13.3 mV VSS

The VSS hot spot beside the monitor keep-out is gone from the flow's own IR
analysis on this pass. No strap was added, and the cause of the change was
not traced; the rows that now stop at the partitions' edges are the only
change to the grid's drawing.

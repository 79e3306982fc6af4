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

.. image:: images/channel_group_route_3.png
   :width: 600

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

Sign-off
--------

Both whole ``signoff run`` (with ``--record``) were started at the same
time, the partition's at four threads and the top's at eight. The
partition's:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 574 s
   PASS  routing      6 of 6 items passed, 577 s
   PASS  parasitics   5 of 5 items passed, 1132 s
   OPEN  electrical   25 of 31 items passed, 1133 s
           fail slew/func/slow_1p08V_125C_aged: 6 pins over; worst u_transpose_bank/u_bank0/u_macro/A_DIN[37] 0.8524 ns (at most 0.5952)
   PASS  slack        70 of 70 items passed, 1134 s
   PASS  drc          3 of 3 items passed, 3569 s
   SIGNOFF OPEN channel_group (not signed off): 27 passed; open: electrical

The pins over are driven by ``wire13390`` and ``wire13391``, two
``sg13g2_buf_1`` that the ECO's slew repair put on long nets; in the routed
database before the ECO they were driven by ``sg13g2_buf_2``.

The top's:

.. code-block:: text

   ERROR power        0 of 1 items passed, 984 s
           error run: macro.report: there is no file build/signoff/channel_group/report.json
   PASS  grid         7 of 7 items passed, 1331 s
   FAIL  parasitics   5 of 6 items passed, 2503 s
           fail pending/*: nothing fails under the pending row channelizer:parasitics:*: remove the row
   FAIL  electrical   31 of 32 items passed, 2506 s
           fail pending/*: nothing fails under the pending row channelizer:electrical:*: remove the row
   PASS  slack        70 of 70 items passed, 2517 s
   PASS  macros       15 of 15 items passed, 2863 s
   OPEN  routing      5 of 7 items passed, 3030 s
           fail rules/Metal_Spacing/Metal4: 260 ...: VDD and clknet_2_3_0_clk_regs at 1794.020 1443.960 um, ...
           fail rules/Metal_Spacing/Metal5: 80 ...: bin_data[18] and clknet_5_28_0_clk_regs at 2324.350 1523.920 um, ...
   SIGNOFF FAIL channelizer (not signed off): 22 passed; failed: power, ir, parasitics, electrical, levels, record; open: routing, drc, lvs

drc, lvs, power, ir and levels read the partition's report, which the
partition's run had emptied when it started; they were run again with
``--only`` once it had ended (below). The 340 spacing markers involve 139
nets, nearly all trunk nets, against VSS (75), VDD (28) and other nets.

Flat timing across both levels (``make flat-timing`` on the two sign-off
runs' netlists and parasitics) passes in all ten sessions:

.. code-block:: text

   mode   corner                setup WNS   setup TNS  hold WNS    hold TNS core skew  axi skew  dig skew  core ins   axi ins   dig ins  verdict
   func   slow_1p08V_125C_aged      0.191         0.0     0.352         0.0     0.486     0.024     0.338      3.73     3.845     1.911  PASS
   func   fast_1p32V_m40C            2.59         0.0     0.094         0.0     0.226     0.023     0.165     1.612     1.535     0.821  PASS
   flat-timing: PASS (10 sessions)

``make scan-shift`` on the final netlists: ``SCAN SHIFT PASS channel_group:
16 chains, 3404 flops, 10560 bits compared`` and ``SCAN SHIFT PASS
channelizer: 88 chains, 19216 flops, 65472 bits compared``.
``make check-floorplan-final``: every item passes at both levels.

The top's checks that could not read the partition's report were run again
on the same layout with ``signoff run --only power,ir,drc,lvs,levels`` (8
threads, its own output folder):

.. code-block:: text

   PASS  power        5 of 5 items passed, 519 s
   PASS  ir           2 of 2 items passed, 1281 s
   FAIL  lvs          12 of 13 items passed, 2532 s
           fail pending/*: nothing fails under the pending row channelizer:lvs:*: remove the row
   OPEN  drc          3 of 13 items passed, 4048 s
           fail rule/M4.b: 234 ... at (2265.89, 1599.36) ...
           fail rule/M4.e: 49 ...
           fail rule/M5.b: 61 ...
           fail rule/M5.e: 26 ...
           fail rule/NW.b1: 29 ... at (891.18, 1685.88) ...
           fail rule/metal1_drw_Offgrid: 160 ... at (1507.08, 1753.70) ...
           fail rule/topmetal1_drw_Offgrid: 16 ... at (1378.10, 1676.52) ...
           fail rule/topmetal2_drw_Offgrid: 44 ... at (1508.86, 1671.28) ...
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   OPEN  levels       0 of 1 items passed, 0 s
           fail channel_group: build/signoff/channel_group/report.json says OPEN [open: listed at the block's level]
   figures: power_mw=161.26

The top's grid current density (``scripts/current_density.py`` on this run's
``ir`` files) finds every matched layer within the 70% table, worst 25.6% on
a Metal1 rail, and fails on 2,354 VDD and 2,561 VSS Metal5 segments inside
the SRAMs that it cannot match to a shape of the database.

Both levels, fifth routed pass: clearance beside the trunks
===========================================================

Both levels were built again by ``make`` at RTL commit 063068c and flow
commit d46b527: the partition from global routing with eight threads (the
route scripts changed), the top from placement with eleven
(``FLOW_CORES=11``; the partition's timing views changed). Sign-off ran on
the partition first, then on the top.

Changes of this pass
--------------------

**Clearance beside the trunks.** In a detailed route after the first, the
router reads a routed trunk wire at the default 0.20 um, so in run
:doc:`channelizer_route_4` a net that the partition's ECO routed again ended
0.12 um from a 0.40 um trunk. The new step ``trunk_clearance.tcl`` measures
every Metal4 and Metal5 wire and via pad against the trunks' drawn shapes,
with the technology LEF's spacing table, blocks the stretch of a net that is
too close on its layer, and routes that net again. A first version blocked
and routed again inside the ECO's own session; on the partition's final
database of run :doc:`channelizer_route_4` it found the conflict (two shapes
of ``u_transpose_bank/net13387``, where sign-off marks it), but after the
route the net lay in the same place:

.. code-block:: text

   trunk_guard: round 0, 203 trunk wires given back at full width, 0 trunk nets changed by the router: ; 2 Metal4/Metal5 shapes of 1 nets too close to a trunk: u_transpose_bank/net13387
   trunk_guard: round 1, 203 trunk wires given back at full width, 0 trunk nets changed by the router: ; 2 Metal4/Metal5 shapes of 1 nets too close to a trunk: u_transpose_bank/net13387

With the same blockage made before the session's first detailed route, the
net moved one track (0.42 um) north, 0.54 um from the trunk's edge, and the
measurement found nothing. So the router reads blockages only on its first
run in a session, and the clearance step runs in sessions of its own after
the ECO: the make rule repeats it until a session finds nothing, and fails
if the fourth still finds a net too close. At the top the measurement found
nothing on the final database of run :doc:`channelizer_route_4`, as
sign-off's routing check had.

**Delay cells.** ``ECO_REPAIR_DONT_USE`` now also lists the three delay
cells, which the ECO's slew repair had used as fanout buffers (two on the
top's ``cfg_ack`` path, one in the partition).

**Own check for the kit SRAMs' off-grid pins.** ``make kit-sram-offgrid``
stands in for the top's ``metal1_pin`` off-grid rule inside the partitions'
kit SRAMs. On the top's sign-off GDS of run :doc:`channelizer_route_4`:

.. code-block:: text

   kit_sram_offgrid: 9216 off-grid markers, 9216 inside kit SRAM instances, 0 outside
   ok   RM_IHPSG13_1P_256x16_c2_bm_bist (4 instances) equals the kit's layout on every layer
   ok   RM_IHPSG13_1P_64x64_c2_bm_bist (8 instances) equals the kit's layout on every layer
   kit-sram-offgrid: PASS

``make kit-sram-offgrid-test`` shows it failing on an off-grid pin outside an
SRAM, on an SRAM cell with one added shape and on a layout without SRAMs.

**Flow IR at the top.** The voltage file of the flow's IR analysis on the top
of run :doc:`channelizer_route_4` puts the worst VDD nodes on Metal1 rails of
the top's multiplier logic, halfway between two via stacks to TopMetal1,
which stand 75.6 um apart (for example 1.1662 V at 1,825.4, 1,866.9 um,
between stacks at 1,793.9 and 1,869.5 um); 1,040 of 1.76 million nodes drop
more than 10 mV, in about twenty patches. The flow solves with its default
activity (0.27 W at the slow corner, against sign-off's 161.7 mW).

The partition
-------------

.. image:: images/channel_group_route_5.png
   :width: 600

.. code-block:: text

   Total           707300        145702           20.60%             0 /  0 /  0
   trunk_guard: round 0, 203 trunk wires given back at full width, 0 trunk nets changed by the router:
   antenna_rounds: 1 rounds, 0 trunk nets routed again
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 17 nets.
   eco_hold: 20 nets rerouted
   trunk_clearance: u_transpose_bank/net13387 Metal5 173180 564380 550180 564580 too close to trunk shape Metal5 172260 563860 217160 564260
   trunk_clearance: 1 nets routed again, 2 stretches blocked
   trunk_clearance: 0 shapes still too close, 0 trunk nets routed again
   trunk_clearance: clear, no Metal4/Metal5 shape too close to the 203 trunk nets
   final: trunk wire on Metal4 and Metal5 at 0.40 um: 27771 um

The ECO drew the same conflict as on the last pass (same net, same place);
the first clearance session moved it, and the second found nothing. No delay cell is a fanout buffer in the partition's netlist
now. Flow figures after the ECO: setup +0.50 ns, hold +0.14 ns, 679,302 um2
(63%).

The whole ``signoff run`` (with ``--record``, four threads):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 546 s
   PASS  lvs          11 of 11 items passed, 780 s
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  electrical   31 of 31 items passed, 1743 s
   PASS  slack        70 of 70 items passed, 1744 s
   PASS  mutants      2 of 2 items passed, 3051 s
   PASS  drc          3 of 3 items passed, 3576 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The partition is signed off: setup +0.557 ns, hold +0.140 ns, IR 0.10%
(1.21 mV on VSS), worst slew 0.586 ns against 0.595 ns
(``u_transpose_bank/u_bank1/u_macro/A_DIN[33]``, aged slow), 19.9 mW on the
workload. Its three pending rows (the Metal5 conflict in routing and DRC)
were removed before the run. ``make scan-shift-channel_group`` on its final
netlist: ``SCAN SHIFT PASS channel_group: 16 chains, 3404 flops, 10560 bits
compared``.

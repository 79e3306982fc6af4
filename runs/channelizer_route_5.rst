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

The top
-------

.. image:: images/channelizer_route_5.png
   :width: 600

.. code-block:: text

   macros: keep-out x 1356.86 to 1506.86, y 1678.16 to 1828.16, corridor 944.02 um
   boundary_diodes: 432 at partition inputs, 348 at gates that partitions drive
   Total          5580361        350497            6.28%             0 /  0 /  0
   trunk_guard: round 0, 374 trunk wires given back at full width, 2 trunk nets changed by the router: dig_clk clknet_0_dig_clk
   trunk_guard: round 1, 374 trunk wires given back at full width, 0 trunk nets changed by the router:
   antenna_rounds: 1 rounds, 2 trunk nets routed again
   eco_hold: 376 trunk nets and 1157 cells on them kept
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco_hold: 1 antenna repair rounds, 0 trunk nets routed again
   trunk_clearance: clear, no Metal4/Metal5 shape too close to the 376 trunk nets
   final: trunk wire on Metal4 and Metal5 at 0.40 um: 63876 um

The first clearance session found nothing too close. No delay cell is a
fanout buffer in the top's netlist now.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - This pass
   * - Global-route usage, overflow
     - 6.3%, none
     - 6.28%, none
   * - Worst setup, hold, flow's extraction, after the ECO
     - +0.37 ns, +0.09 ns
     - +0.45 ns, +0.10 ns
   * - Trunk nets, wire at 0.40 um
     - 379, 66,505 um
     - 376, 63,876 um
   * - Design area, utilization (flow's count)
     - 5,473,182 um2, 46%
     - 5,472,707 um2, 46%
   * - Flow's IR analysis, default activity, worst drop
     - 33.8 mV VDD, 34.3 mV VSS
     - 39.7 mV VDD, 33.3 mV VSS

``make scan-shift-channelizer`` on the top's final netlist with the
partition's: ``SCAN SHIFT PASS channelizer: 88 chains, 19216 flops, 65472
bits compared``.

Sign-off of the top
-------------------

The two Metal5 rows of the top (the partition's conflict in each instance)
were removed from ``signoff/pending`` before the run. The whole
``signoff run`` (with ``--record``, 13 threads) was started once the
partition's had ended:

.. code-block:: text

   PASS  slack        70 of 70 items passed, 2187 s
   PASS  power        5 of 5 items passed, 2314 s
   PASS  lvs          12 of 12 items passed, 2376 s
           note: black boxes, not checked inside: channel_group (passed in build/signoff/channel_group/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  routing      6 of 6 items passed, 2432 s
   PASS  ir           2 of 2 items passed, 3038 s
   PASS  drc          3 of 3 items passed, 3653 s
           note: black boxes, not checked inside: channel_group (passed in build/signoff/channel_group/report.json)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, faults, record

With the partition's report at PASS, the command takes the partition as a
black box in DRC and LVS at the top. In run :doc:`channelizer_route_4`, when
that report said FAIL, it had checked inside the partitions' GDS and found
the kit SRAMs' own off-grid ``metal1_pin`` shapes; nothing is judged there
now, so that ``tool:`` row was removed after this run. DRC took 61 minutes,
against 106 with the partitions checked inside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - This pass
   * - Verdict
     - SIGNOFF FAIL (drc, lvs, levels)
     - SIGNOFF PASS, 30 checks
   * - Worst setup, sign-off
     - +0.048 ns (aged slow, ``u_group0/cfg_ack`` to ``s_axi_rdata[24]``)
     - +0.289 ns (aged slow, ``scan_in[36]`` to ``u_group0/scan_in[12]``)
   * - Worst hold, sign-off
     - +0.094 ns
     - +0.092 ns (fresh fast, ``scan_in[17]`` to a scan data input)
   * - Static IR drop, power
     - 0.13%, 161.7 mW
     - 0.13% (1.55 mV on VDD), 161.6 mW
   * - Worst slew (aged slow)
     - within limits
     - 0.511 ns against 0.595 ns (``u_overlap_buffer`` SRAM data pin)

The project's own checks
------------------------

.. code-block:: text

   mode   corner                setup WNS   setup TNS  hold WNS    hold TNS core skew  axi skew  dig skew  core ins   axi ins   dig ins  verdict
   func   typ_1p20V_25C             1.685         0.0     0.212         0.0     0.311     0.018     0.187     2.283     2.257     1.146  PASS
   func   slow_1p08V_125C           0.234         0.0     0.351         0.0     0.476     0.019     0.268     3.508     3.621     1.764  PASS
   func   slow_1p08V_125C_aged      0.003         0.0     0.365         0.0     0.506      0.02     0.284     3.739     3.872      1.88  PASS
   func   fast_1p32V_m40C           2.496         0.0     0.098         0.0     0.237     0.017      0.14     1.618     1.539     0.803  PASS
   func   fast_1p32V_m40C_aged      2.412         0.0     0.099         0.0     0.252     0.017     0.147     1.718     1.644     0.851  PASS
   flat-timing: PASS (10 sessions)

``make flat-timing`` (five sessions side by side, after the top's sign-off
had ended) passes every mode and corner; the shift rows, not shown, pass
with setup above 6 ns. The ``cfg_ack`` read path (axi_clk) now meets by
1.062 ns. The thinnest margin is 0.003 ns at the aged slow corner:

.. code-block:: text

   PASS setup core_clk                 WNS 0.003 ns, TNS 0.000 ns, 0 failing endpoints, worst at u_group0/u_transpose_bank/issue_channel[0]$_DFF_PN0_/SCD

That endpoint is the first flop of the partition chain fed by the top's
``scan_in[36]``, the path that sign-off meets by 0.289 ns through the
partition's views. A flat session of this mode and corner, run again with a
full report of the path, shows where its time goes:

.. code-block:: text

                     4.255    7.689 ^ input external delay
   0.144    0.473    0.580    9.536 ^ place23960/X (sg13g2_buf_2)
            0.481    0.050    9.586 ^ u_group0/hold13310/A (sg13g2_dlygate4sd3_1)
   0.004    0.061    0.839   10.425 ^ u_group0/hold13310/X (sg13g2_dlygate4sd3_1)
   0.005    0.066    0.656   11.082 ^ u_group0/hold10737/X (sg13g2_dlygate4sd3_1)
                             11.255   data arrival time
                             11.258   data required time

Two ``sg13g2_buf_2`` repeaters at the top (``place23961``,
``place23960``) take 1.09 ns and bring the partition's pin 0.48 ns of slew,
and two hold delay cells that the partition's own repair put on
``scan_in[12]`` take 1.50 ns. Where the views and the flat session part by
0.29 ns was not found.

``make current-density``: PASS at both levels, worst 23.3% of the table at
the partition (a Metal1 rail) and 24.3% at the top (a VSS Metal1 rail).
``make check-floorplan-final``: every item passes at both levels (keep-out
centre 1,431.86, 1,753.16 um; partition utilization 63.2% after routing).
``make kit-sram-offgrid`` on the top's final GDS from the flow:

.. code-block:: text

   kit_sram_offgrid: 11264 off-grid markers, 11264 inside kit SRAM instances, 0 outside
   ok   RM_IHPSG13_1P_256x16_c2_bm_bist (4 instances) equals the kit's layout on every layer
   ok   RM_IHPSG13_1P_64x64_c2_bm_bist (10 instances) equals the kit's layout on every layer
   ok   RM_IHPSG13_2P_512x32_c2_bm_bist (1 instances) equals the kit's layout on every layer
   kit-sram-offgrid: PASS

The check now reads the flow's final GDS rather than sign-off's checked
GDS: with the partition and the SRAMs taken as black boxes, the checked GDS
of this run holds no kit SRAM cell, and the check stops on it with "FAIL
cannot run: no cell named RM_IHPSG13_* under channelizer".

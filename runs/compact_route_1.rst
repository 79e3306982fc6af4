Compact outline: both levels routed on a working build
======================================================

The working build of run :doc:`compact_floorplan_1`, taken on through
detailed routing and the ECO at both levels (``make DIE_OUTLINE=compact``,
eight threads for the partition's flow and eleven for the top's; RTL commit
063068c). It is not a clean run: the partition was built at commit 1d56b06's
flow inputs and its ECO run again at commit d73bf90, and the top's flow
ran from its floorplan at commit b92d554 and its ECO at commit d73bf90. The
figures are the flow's own unless a row says sign-off.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released outline (run ``channelizer_route_10``)
     - Compact outline
   * - Flow after the ECO, setup and hold (the flow's extraction)
     - +0.50 and +0.14 ns
     - +0.33 and +0.17 ns
   * - ``signoff run`` (4 threads), ``channel_group-compact``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks, with ``--record`` (the rows are in
       ``runs/signoff.csv``)
   * - Sign-off setup, hold
     - +0.557 ns (aged slow), +0.140 ns (fresh fast)
     - +0.313 ns, +0.157 ns
   * - Sign-off power on the workload, wire
     - 19.85 mW, 1,043,090 um
     - 20.19 mW, 1,166,000 um
   * - Outline
     - 1,094,688 um2
     - 1,090,908 um2
   * - Static IR drop (sign-off, ideal supplies on the 25 VDD and 26 VSS
       TopMetal1 pins)
     - 0.10%
     - passed (``ir``, 2 of 2 items)
   * - ``make scan-shift``, four-state reset on the netlist
     - PASS
     - PASS: 16 chains, 3,404 flops, 10,560 bits compared; 3,404 registers
       from X, 12,297 output samples known

The partition's ECO ran again at commit d73bf90, whose ECO script changed
for the top (below). It resized no FIRM cell, and its database came out
byte for byte the one that was signed off (SHA-256 b0e753e3...). Its GDS was
written again, and its header carries the time of writing, so the file
differs from the one that the sign-off run hashed: the top's ``levels`` check
needs the partition's run again before the top can be signed off.

The top
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released outline (run ``channelizer_route_10``)
     - Compact outline
   * - Detailed routing: violations, wire
     - 0
     - 0, 2,454,884 um
   * - Antenna rounds after detailed routing
     - 36 and 42, then 2 and 2
     - 3 rounds, 8 cumulative ratios held 5% inside the limit
   * - Flow at the end of routing (the flow's extraction at 1 PF)
     - +0.36 ns setup after the ECO
     - +0.18 ns setup, TNS 0, one hold endpoint under 0 before the ECO
   * - ECO hold at sign-off's capacitance scales, before and after
     - +0.08 and +0.11 ns
     - -0.00 and +0.10 ns, no endpoint padded
   * - Design area, utilization (the flow's count, partitions included)
     - 5,485,685 um2
     - 5,466,488 um2, 67%

The tools' own lines:

.. code-block:: text

   SIGNOFF PASS channel_group-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   [INFO DRT-0199]   Number of violations = 0.              (top, detailed routing)
   Total wire length = 2454884 um.
   worst slack max 0.18                                      (top, 6_finish.rpt)
   u_forward_fft/u_delay_128/hold23611 (sg13g2_dlygate4sd3_1) overlaps u_forward_fft/g_memory_control\[0\].u_control/read_word\[16\]$_DFF_P_ (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.       (first ECO)
   eco_hold: 6 resized FIRM cells legalized with the new ones
   eco_hold: 201 nets rerouted                               (second ECO)
   trunk_clearance: 78 shapes still too close, 2 trunk nets routed again
   trunk_clearance: 30 shapes still too close, 2 trunk nets routed again
   trunk_clearance: 15 shapes still too close, 2 trunk nets routed again
   trunk_clearance: 12 shapes still too close, 2 trunk nets routed again
   trunk_clearance: nets still too close to a trunk after three rounds
   trunk_clearance: 3 shapes still too close, 2 trunk nets routed again   (fifth session, by hand)

The top at the end of routing, before its ECO (``make pictures``' script on
the base variant's ``6_final.def``), and the partition after its ECO:

.. image:: images/compact_route_1.png
   :width: 600

.. image:: images/compact_route_1_channel_group.png
   :width: 600

The first ECO stopped in ``check_placement`` (DPL-0033): its slew repair had
upsized two SRAM read registers in the delay lines' channel
(``sg13g2_sdfrbpq_1`` to ``_2``), which are placed FIRM at their pins, so the
detailed placer could not move them and they overlapped a new hold buffer and
a tie cell. The ECO script now legalizes a resized FIRM cell with the new
ones and sets it FIRM again (commit d73bf90); the second ECO legalized six
such cells and rerouted 201 nets.

The second ECO then stopped in its trunk clearance step. Its four sessions
each routed again the 31 nets whose Metal4 or Metal5 wires lay closer to a
clock trunk than the trunks' rule allows, with every stretch found so far
blocked, and left 78, 30, 15 and 12 shapes too close, so the make rule failed
after the fourth (``trunk_clearance: nets still too close to a trunk after
three rounds``). A fifth session, run by hand on the same database after
that, left 3; the make rule now allows up to eight sessions
(``TRUNK_CLEARANCE_SESSIONS``). The shapes lie in the FFT around the delay lines (y 630 to
1,050 um, and a few at y 1,475 to 1,506 um), where the trunks of the
densest part of the top's clock tree run beside its busiest signal wiring;
the released top cleared in its first session. Not run on this build: the
top's ``signoff run``, its views, the partition's run again for ``levels``,
and every own check of the top. The top's ECO and everything after it are
open.

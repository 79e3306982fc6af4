Runs
====

Each run that decided something has a record on its own page. Timing is at the
aged slow corner (``slow_1p08V_125C_aged``) with 5% OCV and 0.26 ns setup
uncertainty, on placed estimates (no extracted parasitics) unless a record
says otherwise. Routed runs give the flow's own extracted figures, and the
sign-off figures are in the README. ``signoff.csv`` holds each level's main
sign-off figures, written by ``signoff run ... --record``, and the sign-off
check ``record`` holds later runs to them. Its rows are named by the
configuration and outline (``channelizer-release``, ``channelizer-compact``), so
each outline is held to its own runs. Hold before the clock tree is taken with ideal clocks and is
not yet a figure to close on. Area is that of cells and SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - Cells (synthesis)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`channel_group_place_1`
     - ``channel_group``
     - 0641208
     - detailed placement
     - 37,189
     - 0.00 (worst +0.66)
     - 0.00
     - -0.63 (ideal clocks)
     - not routed
     - not run
     - 681,617
   * - :doc:`channel_group_place_2`
     - ``channel_group``
     - 063068c
     - detailed placement
     - 27,354
     - 0.00 (worst +1.09)
     - 0.00
     - -0.63 (ideal clocks)
     - not routed
     - not run
     - 595,065
   * - :doc:`channelizer_place_1`
     - ``channelizer``
     - 063068c
     - detailed placement
     - 35,396 (with 4 partitions and 3 SRAMs)
     - 0.00 (worst +0.08)
     - 0.00
     - -0.61 (ideal clocks)
     - not routed
     - not run
     - 5,317,750 (partitions included)
   * - :doc:`channel_group_route_1`
     - ``channel_group``
     - 063068c
     - GDS after the ECO
     - 27,354
     - 0.00 (worst +0.60)
     - 0.00
     - +0.10 (fresh fast, extracted)
     - 0 (19% of capacity)
     - 0 (router); DRC deck in the sign-off run
     - 637,181 (fill aside)
   * - :doc:`channelizer_route_1`
     - ``channelizer``
     - 063068c
     - GDS after the ECO
     - 35,396 (with 4 partitions and 3 SRAMs)
     - -0.30 (``scan_in`` pass-through only)
     - -1.23
     - +0.07 (fresh fast, extracted)
     - 0 (6% of capacity)
     - 0 (router); DRC deck in the sign-off run
     - 5,397,200 (partitions included, fill aside)
   * - :doc:`channelizer_trials_2`
     - ``channelizer``
     - 063068c
     - trials on the databases of ``channelizer_route_1``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`channel_group_route_2`
     - ``channel_group``
     - 063068c
     - GDS after the ECO, whole sign-off run
     - 27,351
     - 0.00 (worst +0.46; sign-off +0.56)
     - 0.00
     - +0.14 (sign-off +0.14, fresh fast)
     - 0 (21% of capacity)
     - 0 (kit deck in the sign-off run)
     - 679,108 (flow's count); 550,003 cells in sign-off
   * - :doc:`channelizer_route_2`
     - ``channelizer``
     - 063068c
     - GDS after the ECO
     - 35,396 (with 4 partitions and 3 SRAMs)
     - 0.00 (worst +0.43)
     - 0.00
     - +0.10 (fresh fast, extracted)
     - 0 (6.3% of capacity)
     - 0 (router); kit deck in the sign-off run
     - 5,470,384 (flow's count, partitions included)
   * - :doc:`channelizer_route_3` (partition part)
     - ``channel_group``
     - 063068c
     - ECO again on the routed database of ``channel_group_route_2``, GDS, whole sign-off run
     - 27,351
     - 0.00 (worst +0.51)
     - 0.00
     - +0.14 (fresh fast, extracted)
     - 0 (21% of capacity)
     - 0 (router); kit deck in the sign-off run
     - 679,166 (flow's count)
   * - :doc:`channelizer_route_3`
     - ``channelizer``
     - 063068c
     - GDS after the ECO, whole sign-off run
     - 35,396 (with 4 partitions and 3 SRAMs)
     - 0.00 (worst +0.41)
     - 0.00
     - +0.11 (fresh fast, extracted)
     - 0 (6.3% of capacity)
     - 0 (router); kit deck in the sign-off run
     - 5,471,536 (flow's count, partitions included)
   * - :doc:`channelizer_route_4` (partition part)
     - ``channel_group``
     - 063068c
     - global route to GDS after the ECO, whole sign-off run
     - 27,351
     - 0.00 (worst +0.50)
     - 0.00
     - +0.14 (fresh fast, extracted)
     - 0 (20.6% of capacity)
     - 0 (router); 2 markers (M5.b, M5.e) in the sign-off run
     - 679,304 (flow's count)
   * - :doc:`channelizer_route_4`
     - ``channelizer``
     - 063068c
     - GDS after the ECO, whole sign-off run
     - 35,396 (with 4 partitions and 3 SRAMs)
     - 0.00 (worst +0.37)
     - 0.00
     - +0.09 (fresh fast, extracted)
     - 0 (6.3% of capacity)
     - 0 (router); kit deck in the sign-off run
     - 5,473,182 (flow's count, partitions included)
   * - :doc:`channelizer_route_5` (partition part)
     - ``channel_group``
     - 063068c
     - global route to GDS after the ECO and clearance, whole sign-off run (SIGNOFF PASS)
     - 27,351
     - 0.00 (worst +0.50)
     - 0.00
     - +0.14 (fresh fast, extracted)
     - 0 (20.6% of capacity)
     - 0 (router); kit deck clean in the sign-off run
     - 679,302 (flow's count)
   * - :doc:`channelizer_route_5`
     - ``channelizer``
     - 063068c
     - placement to GDS after the ECO and clearance, whole sign-off run (SIGNOFF PASS)
     - 35,389 (with 4 partitions and 3 SRAMs)
     - 0.00 (worst +0.45)
     - 0.00
     - +0.10 (fresh fast, extracted)
     - 0 (6.28% of capacity)
     - 0 (router); kit deck clean in the sign-off run
     - 5,472,707 (flow's count, partitions included)
   * - :doc:`channelizer_route_6` (partition part)
     - ``channel_group``
     - 063068c
     - RTL to GDS by ``make signoff`` from a clean checkout (commit d9151f9), whole sign-off run (SIGNOFF PASS); databases equal to run ``channelizer_route_5``
     - 27,351
     - 0.00 (worst +0.50)
     - 0.00
     - +0.14 (fresh fast, extracted)
     - 0 (20.6% of capacity)
     - 0 (router); kit deck clean in the sign-off run
     - 679,302 (flow's count)
   * - :doc:`channelizer_route_6`
     - ``channelizer``
     - 063068c
     - RTL to GDS by ``make signoff`` from a clean checkout (commit d9151f9), whole sign-off run (SIGNOFF PASS); databases equal to run ``channelizer_route_5``
     - 35,389 (with 4 partitions and 3 SRAMs)
     - 0.00 (worst +0.45)
     - 0.00
     - +0.10 (fresh fast, extracted)
     - 0 (6.28% of capacity)
     - 0 (router); kit deck clean in the sign-off run
     - 5,472,707 (flow's count, partitions included)
   * - :doc:`channelizer_route_7`
     - ``channelizer``
     - 063068c
     - placement to GDS against the partition's views at the top's transitions with derated constraints (flow inputs of commit 833c287), partition as in run ``channelizer_route_6``; top sign-off SIGNOFF FAIL (setup -0.004 ns at one partition input through the views; LVS, DRC and levels failed because the partition GDS was written again after its sign-off)
     - 35,389 (with 4 partitions and 3 SRAMs)
     - 0.00 (worst +0.15)
     - 0.00
     - +0.11 (fresh fast, extracted)
     - 0 (6.29% of capacity)
     - 0 (router)
     - 5,474,267 (flow's count, partitions included)
   * - :doc:`channelizer_route_8`
     - both
     - 063068c
     - release 1.0: whole ``make signoff`` from a clean checkout of commit 9707fb3, partition as in run ``channelizer_route_6``, top against the partition's views of the widened table and with 0.20 ns of setup margin; both levels SIGNOFF PASS; own checks ``view-transitions`` and ``antenna-strict`` FAIL
     - 35,389 (with 4 partitions and 3 SRAMs)
     - 0.00 (worst +0.33)
     - 0.00
     - +0.10 (fresh fast, extracted)
     - 0 (6.30% of capacity)
     - 0 (router)
     - 5,475,060 (flow's count, partitions included)
   * - :doc:`channelizer_route_9`
     - both
     - 063068c
     - trial, stage by stage on the partition of release 1.0 (its ECO again, byte for byte the same database): views at sign-off's RC corners with pin limits and gate areas, top from synthesis with sign-off's capacitance scales (flow inputs of commit 41f240d); both levels SIGNOFF PASS (top setup +0.278 ns, hold +0.102 ns); ``view-transitions`` PASS, ``antenna-strict`` FAIL on one top net at 200.1
     - 35,389 (with 4 partitions and 3 SRAMs)
     - 0.00 (worst +0.35 at 1 PF)
     - 0.00
     - +0.12 (fresh fast, extracted at 1 PF)
     - 0 (6.34% of capacity)
     - 0 (router)
     - 5,485,641 (flow's count, partitions included)
   * - :doc:`channelizer_route_10`
     - both
     - 063068c
     - release 1.1: whole ``make signoff`` from a clean checkout of commit 7147fda, partition database as in release 1.0 with new views and abstract, top against views with early arcs, pin limits and gate areas, antenna rounds 5% inside the cumulative limit; both levels SIGNOFF PASS (top setup +0.281 ns, hold +0.102 ns); every own check PASS
     - 35,389 (with 4 partitions and 3 SRAMs)
     - 0.00 (worst +0.36 at 1 PF)
     - 0.00
     - +0.12 (fresh fast, extracted at 1 PF)
     - 0 (6.34% of capacity)
     - 0 (router)
     - 5,485,685 (flow's count, partitions included)
   * - :doc:`channelizer_route_11`
     - both
     - 2aef574 (top), 063068c (partition)
     - the ``DROP_COUNT`` mend on the released outline, working build: partition built again (same database as release 1.1) and SIGNOFF PASS; top from synthesis, first sign-off SIGNOFF FAIL on one clock pin's slew (151.48 ps at ``dig_alive``) and flat skew 0.748 ns with the SRAM pins; ECO sessions added for both, then top SIGNOFF PASS (setup +0.072 ns, hold +0.101 ns) and every own check PASS (flat skew 0.526 ns)
     - 35,435 (with 4 partitions and 3 SRAMs)
     - +0.072 (sign-off)
     - 0.00
     - +0.101 (sign-off, fresh fast)
     - 0 (6.31% of capacity)
     - 0 (sign-off)
     - 859,764 cells and 4,630,380 macros (sign-off)
   * - :doc:`compact_floorplan_1`
     - both
     - 063068c
     - compact outline, both levels judged at placement and global route: partition 1,950 x 559.44 um (global route -0.00 ns, then routed; sign-off +0.313 ns setup, +0.157 ns hold); top trial 1 on views of the placed partition stopped at the clock tree (41.99 ns of view latency); trial 2 with the delay lines 105.74 um apart -0.82 ns at global route; trial 3 with 165.38 um +0.10 ns, corridor 74.8% mean, then routed
     - 35,389 (with 4 partitions and 3 SRAMs)
     - +0.10 at global route (trial 3)
     - 0.00
     - 0 violations at global route
     - 0 (12.88% of capacity)
     - routed in run ``compact_route_1``
     - 5,310,148 placed (partitions included)
   * - :doc:`compact_route_1`
     - both
     - 063068c
     - compact outline, working build routed: partition ECO and ``signoff run`` SIGNOFF PASS (setup +0.313 ns, hold +0.157 ns, recorded); top detailed routing clean (2,454,884 um, +0.18 ns setup at 1 PF), first ECO stopped on FIRM read registers upsized in place (fixed), second ECO's trunk clearance left 12 shapes after four sessions; top not signed off
     - 35,389 (with 4 partitions and 3 SRAMs)
     - +0.18 (flow, 1 PF)
     - 0.00
     - +0.10 after the ECO's hold repair (sign-off's scales)
     - 0 (12.88% of capacity)
     - 0 (router); 12 trunk clearance shapes
     - 5,466,488 (flow's count, partitions included)
   * - :doc:`compact_route_2`
     - both
     - 063068c
     - compact outline, same working build: partition ECO again (same database) and SIGNOFF PASS again; top ECO cleared in eight trunk clearance sessions; top ``signoff run`` SIGNOFF FAIL on one SRAM address pin's slew alone (0.766 ns against 0.595 ns); own checks pass but flat timing (``core_clk`` skew 0.722 ns at the aged slow corner, limit 0.7); released partition's ECO again (same database) and SIGNOFF PASS as ``channel_group-release``
     - 35,389 (with 4 partitions and 3 SRAMs)
     - +0.152 (sign-off)
     - 0.00
     - +0.093 (sign-off, fresh fast)
     - 0 (12.88% of capacity)
     - 0 (sign-off)
     - 851,801 cells and 4,615,260 macros (sign-off)
   * - :doc:`compact_route_3`
     - ``channelizer``
     - 063068c
     - compact top rebuilt from its clock tree with ``clock_sides.tcl``, the load-slew sessions and trunk bands: routed clean, ECO cleared the trunks in three sessions; partitions' clock pins 0.30 ns apart (one balancing buffer fewer at ``u_group0``), so flat skew is expected near 0.8 ns; not signed off
     - 35,389 (with 4 partitions and 3 SRAMs)
     - +0.17 (flow, 1 PF, after the ECO)
     - 0.00
     - +0.15 (flow, 1 PF, after the ECO)
     - 0
     - 0 (router)
     - 5,466,394 (flow's count, partitions included)

Compact outline: both levels judged at placement and global route
==================================================================

The compact outline (3,392.64 x 2,422.98 um, partitions of 1,950 x
559.44 um; see the specification's Floorplan section) was taken through
placement and global route at both levels before anything was routed in
detail, in a working build of branch ``compact-outline`` (``make
DIE_OUTLINE=compact``, default threads: eight for the partition's flow,
eleven for the top's). RTL commit 063068c. The pictures come from ``make
stage-pictures``: each level's placed database, and the congestion map of a
global route run again on the routed database with the flow's layer settings
(its total usage is within 0.4 points of the flow's own). The regions'
figures are that map's gcells that lie wholly inside the region, all layers,
in percent of each gcell's capacity; a gcell with no signal wire reads 54 to
60% from the supply rails and straps alone, and one that reaches into a
partition or an SRAM reads full, which is why gcells across a region's edge
are left out. The released outline's figures were taken the same way from
the global route of run ``channelizer_route_10``, and those of trial 2 below
from its saved map.

The partition
-------------

Flow inputs at commit 1d56b06: the released configuration with a die of
1,950 x 559.44 um (146 core rows) in ``flow/channel_group/compact.mk``. The
macro and pin scripts are the released ones, which place from the core's
edges.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released outline (run ``channelizer_route_10``)
     - Compact outline
   * - Core utilization after placement
     - 56%
     - 56% (601,100 um2; the floorplan check reads 56.1% of 1,070,736 um2)
   * - Placed setup, aged slow corner
     - +0.94 ns
     - +0.41 ns (a twiddle multiplier inside the inverse FFT)
   * - Setup at global route, after the flow's repair
     - +0.06 ns
     - -0.00 ns (the same kind of path)
   * - Hold violations at global route
     - 0
     - 0
   * - Overflow and usage at global route
     - 0, 20.60%
     - 0, 23.23%
   * - Wire length at global route
     - 1,531,699 um
     - 1,670,860 um
   * - Strip in front of the banks' pins (30 um), mean, 95th percentile, full
       gcells
     - not measured
     - 82.0%, 94.1%, 1 of 810

Setup at global route reads about 0.6 ns worse than the extracted figure, so
-0.00 ns was taken as nearly met and the partition was routed. Its flow ended
at +0.33 ns setup and +0.17 ns hold after the ECO, and its sign-off run
(without ``--record``) passed every check but ``record``, which had no row
for ``channel_group-compact`` yet: setup +0.313 ns, hold +0.157 ns, 20.19 mW,
1,166,000 um of wire (released: +0.557 ns, +0.140 ns, 19.85 mW,
1,043,090 um). The wider partition costs about 0.24 ns of setup slack and
12% more wire.

.. image:: images/compact_floorplan_1_channel_group_place.png
   :width: 600

.. image:: images/compact_floorplan_1_channel_group_grt.png
   :width: 600

The top
-------

Trial 1: early views
~~~~~~~~~~~~~~~~~~~~

The top was first placed on views written from the placed partition
(``ABSTRACT_STAGE=place``), so that its floorplan could be judged while the
partition was routed. Placement ran, but the clock tree step's balancing
failed: it put 80 buffers ahead of ``axi_clk`` and still read ``core_clk``
29.1 ns later, and the partitions 36.3 ns behind the registers. A view
written the same way carries a clock tree latency of 41.99 ns at
``slow_1p08V_125C_aged``, because the placed partition has no clock tree.
The run was stopped. The make file now says that these views serve
synthesis and placement only.

Trial 2: delay lines 105.74 um apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed partition's views, with the delay lines stacked 105.74 um
apart (flow inputs at commit fead448):

.. list-table::
   :header-rows: 1

   * - Figure
     - Released outline (run ``channelizer_route_10``)
     - Compact outline, trial 2
   * - Global placement (routability-driven in the compact top)
     - 9 min 29 s
     - 17 min 47 s; the placer's own congestion estimate never reached its
       target (3.2% of its tiles over) and it kept the best of its rounds
   * - Placed setup, aged slow corner (ideal clocks)
     - -2.11 ns
     - -1.38 ns (reset distribution into the FFT)
   * - Clock tree balancing
     - 23 buffers ahead of ``axi_clk``, 0.089 ns left
     - 24 buffers ahead of ``axi_clk``, 0.003 ns left; partitions within
       0.057 ns of the registers
   * - Setup at global route, after the flow's repair
     - +0.078 ns
     - -0.82 ns, 31 endpoints, TNS -21.15 ns
   * - Hold violations at global route
     - 0
     - 0
   * - Overflow and usage at global route
     - 0, 6.34%
     - 0, 13.74%
   * - Wire length at global route
     - 3,298,111 um
     - 3,449,174 um
   * - Corridor between keep-out and partition column: mean, 95th
       percentile, full gcells
     - 61.0%, 80.4%, 361 of 52,520 (944 um wide)
     - 76.2%, 90.0%, 3 of 6,030 (140.14 um wide)

Every one of the 31 failing endpoints was a write data register of delay
line 64, or ``u_stage_2/overflow``, at the end of a path through the second
butterfly. The worst path left the channel between the delay lines at
(564, 816) um, ran round the west end of delay line 128 through two wire
buffers at (200.6, 790.0) and (170.4, 665.3) um to cells at y 670 to 684 um,
south of that SRAM, and came back into the channel: the two crossings took
about 2.5 ns of the path. Counting the placed cells by height showed why. Of
the cells that belong in the channel, the first two butterflies and both
memory controls (62,353 um2), 26% lay south of delay line 128 and 7% north
of delay line 64, since the channel of 105.74 x 784.48 um holds about
42,000 um2 at the placer's target density of 0.62 once the two 10 um strips
in front of the SRAMs' pins are left out. Trial 3 widened the channel to
165.38 um, which holds about 71,000 um2 so.

.. image:: images/compact_floorplan_1_channelizer_place_trial.png
   :width: 600

.. image:: images/compact_floorplan_1_channelizer_grt_trial.png
   :width: 600

Trial 3: delay lines 165.38 um apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flow inputs at commit b92d554, the floorplan of trial 2 with delay line 64
60 um higher (y 949.20 um). The cells of the first two butterflies and both
memory controls now lie in the channel but for 0.9% south of delay line 128
and 2.5% north of delay line 64.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released outline (run ``channelizer_route_10``)
     - Compact outline, trial 3
   * - Global placement (routability-driven in the compact top)
     - 9 min 29 s
     - 15 min 47 s; the placer's estimate again never reached its target
   * - Placed setup, aged slow corner (ideal clocks)
     - -2.11 ns
     - -1.47 ns (reset distribution into the overlap buffer's registers)
   * - Clock tree balancing
     - 23 buffers ahead of ``axi_clk``, 0.089 ns left
     - 24 buffers ahead of ``axi_clk``, 0.099 ns left
   * - Setup at global route, after the flow's repair
     - +0.078 ns
     - +0.10 ns, TNS 0
   * - Hold violations at global route
     - 0
     - 0
   * - Overflow and usage at global route
     - 0, 6.34%
     - 0, 12.88%
   * - Wire length at global route
     - 3,298,111 um
     - 3,265,646 um
   * - Corridor: mean, 95th percentile, full gcells
     - 61.0%, 80.4%, 361 of 52,520
     - 74.8%, 90.0%, 2 of 6,030
   * - Strips south and north of the partition column (41.58 um)
     - 54.5% and 53.4% mean (gcells across the edges counted then)
     - 54.0% and 54.2% mean, none full
   * - Channels between the partitions, mean
     -
     - 53.9 to 54.2%, none full
   * - Bin broadcast at global route: FFT output register to hub, hub to
       each partition's ``bin_*`` pins (setup, hold)
     -
     - +6.53 and +0.21 ns; ``u_group0`` +3.54 and +0.43 ns, ``u_group1``
       +4.23 and +0.29 ns, ``u_group2`` +4.83 and +0.26 ns, ``u_group3``
       +4.12 and +0.33 ns

The global router's own totals (``5_1_grt.log``) and the flow's reports
(``5_global_route.rpt``), partition first, then the top of trial 3:

.. code-block:: text

   Total           704486        163645           23.23%             0 /  0 /  0
   worst slack max -0.00
   Total          2716285        349752           12.88%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3265646 um
   worst slack max 0.10
   tns max 0.00
   hold violation count 0

Judgement, against the design review's findings:

* D1: no top pin lies south or north of the partition column; the strips
  there carry no signal beyond the supply's share (54%), where the released
  outline's scan nets ran. ``make DIE_OUTLINE=compact check-floorplan`` on
  trial 3's placed databases passes every item at both levels
  (``column_pins``: no pin within x 1,402.56 to 3,352.56 um; clock pin at
  x 1,323.36 um in the corridor), and ``make DIE_OUTLINE=compact
  check-floorplan-test`` sees it fail on a copy with the scan pins moved onto
  the released span east of ``clk`` (160 pins within the column's span), on
  a turned bank, on the keep-out moved 100 um west and on the die narrowed
  to 3,350 um (corridor 112.42 um). The same test on the released build of
  run ``channelizer_route_10`` passes, with ``column_pins`` printed but not
  judged there (68 scan pins below the column).
* D3: the corridor's mean usage is 74.8%, under the 85% at which the
  partitions' west pins were to move, with 2 of its 6,030 gcells full and no
  overflow. The pins stay. The corridor is the densest region of the top
  (the released corridor, seven times wider, reads 61.0%).
* D5: with routability-driven placement the first global route has no
  overflow and 12.88% usage. That does not show the setting to be
  unneeded, so it stays on; it costs about six minutes of placement against
  the released top.
* Timing at global route is met with the flow's margin left to sign-off's
  extraction, and hold has no violation, so the top was routed in detail on
  this floorplan (commit b92d554).

.. image:: images/compact_floorplan_1_channelizer_place.png
   :width: 600

.. image:: images/compact_floorplan_1_channelizer_grt.png
   :width: 600

Top level, first placement
==========================

The top's outline is derived from the partition's LEF height (684.18 um, run
:doc:`channel_group_place_2`). Four strips and three channels of 34.86 um make
a stack of 2,841.30 um, and two 40 um margins give a height of 2,921.94 um. At
1.4:1 the die is 4,091.04 x 2,921.94 um (12 mm2), against 2,840 x 2,030 um in
the plan. The keep-out is centred at (1,431.86, 1,753.16) um, and the corridor
between it and the partition column is 944 um.

The first synthesis of the top gave 35,396 cells, of which 7 are the four
partitions and the three SRAMs, so the top's own logic has about 35,400 cells
against 19,000 planned and 38,000 in the locked limits.

.. code-block:: text

   placed: 43412 instances
   Design area 5317750 um^2 45% utilization.
   worst slack max 0.08
   worst slack min -0.61
   tns max 0.00

Setup is met at the aged slow corner. The worst path is a delay-line write
select register (fanout 8, slew 0.57 ns) into ``u_forward_fft/u_stage_2``. The
two-port read path has +0.54 ns. A run before this one read -0.03 ns there,
because the placer pulled the read register away from the SRAM's DOUT pins
and two wire buffers went in between. The read registers and the 168 hub
registers are now placed at their pins by ``channelizer_registers.tcl`` and
fixed, which cured it.

The grid reaches the SRAMs' Metal4 pins from TopMetal2 with stacked vias
(160 VDD and 120 VSS crossings on the two-port macro), and nothing is drawn
inside the keep-out. One TopMetal1 to TopMetal2 via next to ``u_delay_64`` was
skipped (PDN-0110).

.. image:: images/channelizer_place_1.png
   :width: 600

These figures rest on the partition's abstract, which was written from its
placed database with ideal clocks, so they are estimates. Not run: global
routing (the placer's estimate is 3.8% of tiles over capacity), hold repair,
clock trees, scan stitching, IR drop and sign-off.

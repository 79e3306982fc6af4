Partition, Booth multipliers
============================

With the Booth multipliers the complex multiplier dropped from 95,946 to
62,443 um2 in a stand-alone synthesis, and the bin weighting uses the same
two-stage multiplier. The partition's synthesis fell from 37,189 to 27,354
cells, and the strip at 54% from 801 to 684 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells at synthesis
     - 37,189
     - 27,354
   * - Die (um)
     - 1,600 x 801
     - 1,600 x 684
   * - Placed instances
     - 40,955
     - 31,157
   * - Worst setup slack (ns)
     - +0.66
     - +1.09
   * - Hold, ideal clocks, fast corner (ns)
     - -0.63
     - -0.63

.. code-block:: text

   placed: 31157 instances
   Design area 595065 um^2 55% utilization.
   worst slack max 1.09
   worst slack min -0.63
   tns max 0.00

The worst register paths now run through the pre-adder and Booth selection of
the inverse FFT's stage 4 and 5 multipliers. The SRAM read paths (bank
``A_DOUT`` to the read registers) have +1.73 ns. The hold figure comes from the
SRAM data inputs, which need 0.99 ns of hold at the fast corner, and will be
repaired with the clock tree.

.. image:: images/channel_group_place_2.png
   :width: 600

Still open: the plan's 470 um strip is not reached, so the top's outline is
derived from the partition's real height (see the physical design page, doc/physical.rst).
Not run: routing, clock tree, scan stitching and sign-off.

``FFT_POINTS`` stays at 256. At 128 points the inverse FFT would be 16 points
long with two complex multipliers instead of three and 15 delay samples
instead of 31, which by the per-unit figures of this run takes about 6,000
cells out of each partition, while the forward FFT keeps its three
multipliers. That estimate gives about 115,000 cells for the block, still far
from 73,000, and 512 points would be larger. It is an estimate from unit
areas, not a synthesis run.

Partition, first placement
==========================

The first synthesis of ``channel_group`` gave 37,189 cells (35,481 standard
cells after the floorplan step removed 1,661 synthesis buffers, and 3 SRAMs),
with 3,508 flops. The plan expected about 13,500 cells, and the locked limits
plan 27,000. The synthesis report put 283,000 um2 of the 627,000 um2 of logic
in the inverse FFT's three complex multipliers:

.. code-block:: text

   Chip area for module '\complex_multiplier$channel_group.u_inverse_fft.u_twiddle_3.u_multiplier': 94550.803200
   Chip area for module '\bin_weighting$channel_group.u_bin_weighting': 47168.049600

Sized at 54% utilization on a 1,600 um wide strip, the partition came out at
1,600 x 801 um, against about 470 um in the plan. Four such strips and their
channels make a 3,310 um stack, which does not fit the planned 2,030 um die
height.

Placement met setup at the aged slow corner (WNS 0.00, worst slack +0.66 ns).
The worst path runs from ``u_inverse_fft/u_twiddle_3/sample[18]`` into the
partial-product stage of that multiplier, with 1.33 ns of fanout buffering on
the sample register and about 18 levels of XOR, XNOR and NAND3.

Cause and fix: each real 16x16 product was built as two 16x8 array
multipliers, and every complex product used four of them. The multiplier was
rewritten with radix-4 Booth recoding, a carry-save reduction registered in
the first stage, and three real products per complex product (see
:doc:`channel_group_place_2`).

Not checked in this run: global routing, hold with a clock tree, scan chains
(flops were swapped to scan flops but not stitched).

No layout picture was kept of this run: its database was replaced by the
next run before a picture was taken.

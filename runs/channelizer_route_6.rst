Both levels from a clean checkout: make signoff
================================================

A fresh clone of commit d9151f9, with an empty ``build/``, ran
``make signoff SIGNOFF_FLAGS=--record`` with the default threads (flow: eight
for the partition, eleven for the top; sign-off: four for the partition,
beside the top's flow, and thirteen for the top). RTL commit 063068c, flow
inputs as at commit d46b527. This is the run the README's figures come from.

A first start at commit a278aad stopped the top's build within a minute: the
top's finish stamp hashes the partition's GDS, and from a clean checkout it
ran before that GDS existed (``sha256sum: ... No such file or directory``).
Commit d9151f9 makes the stamp wait for the partition's ECO stage; the run was
then started again from an empty ``build/``.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step (UTC, 25 December)
     - Start
     - End
   * - Partition flow, synthesis to ECO and GDS (8 threads)
     - 06:04
     - 06:55
   * - Partition views, one corner a session
     - 06:55
     - 06:57
   * - Partition ``signoff run`` (4 threads), beside the top's flow
     - 06:57
     - 07:58
   * - Top flow, synthesis to ECO and GDS (11 threads)
     - 06:57
     - 08:40
   * - Top ``signoff run`` (13 threads)
     - 08:40
     - 09:52
   * - ``scan-shift``, ``reset-x``, ``own-checks``
     - 09:52
     - 10:24

The same databases
------------------

Both levels' final databases after the ECO are byte for byte those of run
:doc:`channelizer_route_5`, which was built stage by stage from the same
flow inputs:

.. code-block:: text

   2fdd6812d0adf831bdff...  channel_group/eco/6_final.odb  (run channelizer_route_5 and this run)
   492e1b2dcd0b66fe766f...  channelizer/eco/6_final.odb    (run channelizer_route_5 and this run)
   a097f9f3da3a8e73115d...  channelizer/base/6_final.odb   (run channelizer_route_5 and this run)

The partition's views (Liberty of the aged slow corner and LEF) are equal
too. The top's GDS files are of equal size and differ in 2,478 bytes, the
first of them in the header's date field; the rest were not decoded. Both sign-off runs
rewrote ``runs/signoff.csv`` with figures equal to the committed ones (no
change to the file). The pictures below were drawn by ``make pictures``
(commit 35ebee0) from this run's final databases.

Partition sign-off
------------------

.. image:: images/channel_group_route_6.png
   :width: 600

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 474 s
   PASS  routing      6 of 6 items passed, 715 s
   PASS  slack        70 of 70 items passed, 1460 s
   PASS  power        3 of 3 items passed, 2360 s
   PASS  ir           2 of 2 items passed, 2436 s
   PASS  mutants      2 of 2 items passed, 2838 s
   PASS  drc          3 of 3 items passed, 3758 s
   SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +0.557 ns, hold +0.140 ns, IR 0.10%, 19.9 mW, 35,431 placed cells,
as in run :doc:`channelizer_route_5`.

Top sign-off
------------

.. image:: images/channelizer_route_6.png
   :width: 600

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2418 s
   PASS  power        5 of 5 items passed, 2610 s
   PASS  lvs          12 of 12 items passed, 2690 s
   PASS  slack        70 of 70 items passed, 2757 s
   PASS  clocks       34 of 34 items passed, 3110 s
   PASS  macros       15 of 15 items passed, 3337 s
   PASS  ir           2 of 2 items passed, 3569 s
   PASS  drc          3 of 3 items passed, 4307 s
           note: black boxes, not checked inside: channel_group (passed in build/signoff/channel_group/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.289 ns (aged slow), hold +0.092 ns (fresh fast), IR 0.13%,
161.6 mW, 51,693 placed cells, as in run :doc:`channelizer_route_5`. DRC took
72 minutes, against 61 there: an own antenna check (below) ran beside it on
one thread.

Own checks of make signoff
--------------------------

.. code-block:: text

   SCAN SHIFT PASS channel_group: 16 chains, 3404 flops, 10560 bits compared
   SCAN SHIFT PASS channelizer: 88 chains, 19216 flops, 65472 bits compared
   first=all   RESET X PASS: 21841 output samples known
   flat-timing: PASS (10 sessions)
   current_density: worst grid ratio 0.2334
   current_density: worst grid ratio 0.2431
   current-density: PASS
   check_floorplan: all items passed
   check_floorplan: all items passed
   kit_sram_offgrid: 11264 off-grid markers, 11264 inside kit SRAM instances, 0 outside
   kit-sram-offgrid: PASS
   own-checks: PASS
   signoff: every step passed

The flat timing table equals that of run :doc:`channelizer_route_5` row for
row (worst setup +0.003 ns, hold +0.098 ns, skew at most 0.506 ns, insertion
at most 3.872 ns). The whole ``make signoff`` took 4 hours 20 minutes.

Checks added after this run, on its layouts
-------------------------------------------

**Antennas across the partition's edge.** Sign-off's antenna check reads the
partition's abstract, which states no antenna values, so a net that crosses
the partition's edge is judged at neither level. ``make antenna-strict``
(commit ce84374) runs the kit's antenna deck, edited to take no credit for a
diffusion that only a higher metal joins, on the top's whole GDS of this run
(the partitions and the kit SRAMs inside it):

.. code-block:: text

   INFO Ant.b_Metal3       channel_group    ratio    208.4 at (118.035,106.285;118.035,107.27;118.165,107.27;118.165,106.285) (inside the partition)
   antenna_strict: 10 markers, 0 on nets that the top draws, 10 inside channel_group (worst ratio 208.4, tolerance 220)
   antenna_strict: PASS

It ran from 08:47 to 09:57 on one thread, beside the top's sign-off.

The ten markers are one gate, counted at five metal stages and twice for its
two gate shapes, at (118.1, 106.3) um in the partition: a gate inside the
weight memory's kit SRAM (``u_weight_memory/u_weights/u_macro``), 15 um below
its pins, in the column of its ``A_MEN`` pin. Its net reaches 208.4 times the
gate area by Metal3 before a diffusion joins it (limit 200). The kit's own deck and the partition's
sign-off pass it, and the sign-off command's notes on closing let a ratio up
to 220 stand in this edited deck. No net that the top draws, and so none
across the partition's edge, has a marker. The same deck on the top's GDS of
run :doc:`channelizer_route_5` gave the same ten markers (67 minutes, 6.6 GB).

**Hand-over.** ``make handover`` (commit 4052132, five sessions side by
side, 4 minutes) collected 21 files (294 MB) into ``build/handover`` with
their SHA-256 manifest. Each of the top's five views, written from the flat
design, holds all 479 signal ports and reads back as Liberty; the top's LEF
has 481 pins for 481 ports:

.. code-block:: text

   top_views: slow_1p08V_125C_aged written to .../handover/channelizer/lib/channelizer_slow_1p08V_125C_aged.lib
   top_lef: channelizer.lef with 481 pins for 481 ports
   handover_note: wrote .../handover/NOTE.md
   handover: 21 files in .../handover

The note, as ``scripts/handover_note.py`` wrote it, is committed as
``channelizer_route_6_note.md`` beside this record.

**Views against flat timing.** Flat timing meets the scan input path
``scan_in[36]`` to ``u_group0/u_transpose_bank/issue_channel[0]`` by 0.003 ns
at the aged slow corner, and sign-off at the top, through the partition's
views, by 0.289 ns. The partition's view gives its pin ``scan_in[12]`` one
setup value, taken at the ideal input transition of the session that writes
it. In a trial on the partition of this layout, the view written again with
0.48 ns of transition on that pin (what the top's ``place23960`` gives it)
moved the pin's setup constraint from -0.554 to -0.374 ns (rise) and from
-0.467 to -0.268 ns (fall), and its hold constraint down by as much; the first
delay cell then takes 0.853 ns instead of 0.644 ns:

.. code-block:: text

   0.003    0.000    0.000    6.326 v scan_in[12] (in)
   0.004    0.061    0.644    6.970 v hold13310/X (sg13g2_dlygate4sd3_1)
   0.003    0.480    0.000    6.326 v scan_in[12] (in)
   0.004    0.061    0.853    7.179 v hold13310/X (sg13g2_dlygate4sd3_1)

That accounts for about 0.2 of the 0.29 ns; the rest was not traced. The
same trial on the top's own views (``make handover``) at 0.5 ns on every data
input moved setup constraints up by 0.10 to 0.21 ns and hold constraints down
by as much.

**Flat timing's fault test.** ``make flat-timing-test`` on these layouts
missed its slow-input case: 1e6 ohms on the partition's ``bin_valid`` added
3.87 ns, and the path still met by 1.997 ns at the fast corner, so flat
timing rightly passed it. With 1e7 ohms (commit 134dbc7) the case fails as it
should (setup TNS -469.8 ns), and the test passes.

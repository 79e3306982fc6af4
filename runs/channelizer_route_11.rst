The DROP_COUNT mend on the released outline: both levels built again
====================================================================

A new ``build/`` of the released outline, on a checkout of main, built the
partition from its RTL (unchanged since 063068c) and the top from the RTL of
commit 2aef574, in which ``sample_fifo`` brings the drop count across one
stage behind the digitizer's alive flag and reads it as 0 while that flag is
low. The same build holds the top's crossings entries of commit 54d1fd0 and
flat timing with the SRAM clock pins (commit af77229). The top's first
sign-off failed on one register clock pin's slew, and flat timing on its
core_clk skew; commit 7f0a4b0 added two ECO sessions for both, and the top's
ECO and sign-off ran again on the same build. The stages were run one by one
with ``make``, not as one ``make signoff``.

Both levels end **SIGNOFF PASS**: the partition with the figures of release
1.1, the top with 30 checks after its second ECO (setup +0.072 ns, hold
+0.101 ns). Every one of the project's own checks passes, flat timing with
every SRAM clock pin among its sinks (``core_clk`` skew at most 0.526 ns).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step (UTC, 27 December)
     - Start
     - End
   * - Partition flow, synthesis to ECO and GDS (8 threads)
     - 13:52
     - 14:26
   * - Partition views, one corner a session
     - 14:26
     - 14:29
   * - Partition ``signoff run`` (4 threads, ``--record``), beside the top's
       flow
     - 14:29
     - 15:34
   * - Top flow, synthesis to ECO and GDS (11 threads)
     - 14:30
     - 15:37
   * - Top ``signoff run`` (13 threads) with ``antenna-strict`` beside it
     - 15:38
     - 16:17
   * - ``make flat-timing`` on that build
     - 16:18
     - 16:25
   * - Top ECO again with ``eco_clock_slew.tcl`` and
       ``eco_clock_buffers.tcl`` (two trials stopped, see below)
     - 17:23
     - 17:42
   * - Top ``signoff run`` (13 threads, ``--record``) with
       ``antenna-strict`` beside it
     - 17:42
     - 18:17
   * - ``scan-shift``, ``reset-x``, ``check-floorplan-final``,
       ``kit-sram-offgrid``, ``drop-reset``, beside the sign-off run
     - 17:43
     - 18:01
   * - ``flat-timing``, ``view-transitions``, ``current-density``
     - 18:17
     - 18:21

The partition
-------------

The partition's final database is byte for byte that of releases 1.0 and 1.1
(SHA-256 ``2fdd6812d0adf831...``), and its picture equals
``channel_group_route_6.png``. Its ``signoff run`` ends with the figures of
release 1.1, and ``--record`` left its rows in ``runs/signoff.csv`` as they
were:

.. code-block:: text

   PASS  crossings    2 of 2 items passed, 155 s
   PASS  slack        70 of 70 items passed, 744 s
   PASS  drc          3 of 3 items passed, 2250 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS channel_group-release: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top
-------

.. image:: images/channelizer_route_11.png
   :width: 600

The floorplan is that of release 1.0. The picture was drawn by
``make pictures`` from this run's final database, after the second ECO.

The mended FIFO adds 16 flip-flops (the drop count's third stage) and the
gate on its output: 35,435 cells at synthesis against 35,389. Global route
read +0.07 ns of setup with no overflow (6.31% of capacity), detailed
routing ended with 0 violations and 2,495,647 um of wire, the antenna rounds
found 35, then 2, then 0 nets (8 cumulative ratios held 5% inside the
limit), and ``eco_hold.tcl`` padded no endpoint and routed 44 nets again.

First sign-off
~~~~~~~~~~~~~~

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 243 s
   FAIL  clocks       32 of 34 items passed, 1758 s
           fail slew/func/typ_1p20V_25C: 151.48 ps (at most 150), u_sample_fifo/dig_alive$_DFF_PN0_/CLK; 1 of 5616 pins over
   SIGNOFF FAIL channelizer-release (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

Every other check passed: setup +0.192 ns (aged slow, ``scan_in[31]`` to
``u_group0/scan_in[7]``), hold +0.101 ns (fresh fast), 161.96 mW, LVS, DRC.
The crossings check took the two alive flags under scheme ``synchroniser``
and the 60 read data bits 17 to 31 of the four partitions as ``static``.

``u_sample_fifo/dig_alive`` was the one register on a branch net of the
``dig_clk`` tree (``clknet_4_10_0_dig_clk``), whose ``sg13g2_buf_16`` at
(1010, 1176) um also drives four leaf buffers at x 640 to 1819 um; the flop
sat at (1725, 1259) um, 0.035 ns of slew at the driver and 0.1515 ns at the
pin on the flow's extraction at the typical corner.

Flat timing, now with the SRAM clock pins, failed at the aged slow corner in
both modes:

.. code-block:: text

   flat_timing: core_clk arrivals in ns: top 4834 from 3.430 to 3.624; top SRAM 4 from 3.589 to 3.608; u_group0 3404 from 3.232 to 3.678; u_group0 SRAM 3 from 3.534 to 3.689; u_group1 3404 from 3.515 to 3.965; u_group1 SRAM 3 from 3.817 to 3.972; u_group2 3404 from 3.522 to 3.973; u_group2 SRAM 3 from 3.824 to 3.979; u_group3 3404 from 3.244 to 3.690; u_group3 SRAM 3 from 3.546 to 3.701
   FAIL skew core_clk                  0.748 ns over 18466 sinks, limit 0.7, earliest u_group0/u_inverse_fft/u_twiddle_4/sample[26]$_DFF_P_/CLK, latest u_group2/u_transpose_bank/u_bank0/u_macro/A_CLK
   PASS sram clocks                    16 of 16 SRAM clock pins counted as sinks

The flip-flops alone span 0.741 ns, so the miss does not come from the
SRAMs. ``u_group1`` and ``u_group2`` are clocked about 0.28 ns after
``u_group0`` and ``u_group3``. The clock tree step had balanced each
partition alone, in steps of one ``sg13g2_buf_4``:

.. code-block:: text

   post_cts: 0 buffers at the register tree's root, partitions -0.030 ns behind
   post_cts: 0 buffers ahead of u_group0/clk, 0.030 ns ahead of the registers
   post_cts: 1 buffers ahead of u_group1/clk, -0.133 ns ahead of the registers
   post_cts: 1 buffers ahead of u_group2/clk, -0.132 ns ahead of the registers
   post_cts: 0 buffers ahead of u_group3/clk, 0.056 ns ahead of the registers

Fix
~~~

Two ECO sessions after ``eco_hold.tcl`` (commit 7f0a4b0).
``eco_clock_slew.tcl`` found the one pin (0.1515 ns against its 0.145 ns),
and ``eco_clock_buffers.tcl`` put a balancing buffer ahead of ``u_group0``
and ``u_group3``, so that every partition has one, and an ``sg13g2_buf_4``
beside the flop's clock pin. The partitions were given the buffer that two
of them had, rather than losing it, because the top's worst setup path runs
into ``u_group0`` (``scan_in[31]``), where a later partition clock helps,
and ``u_group1`` and ``u_group2`` had passed sign-off with theirs. Its trunk
clearance then left 3 and 0 shapes and was clear in its third session.

Two trials of the ECO were stopped. The first, with the committed script,
was stopped in its first clearance session to try the second. The second
also moved the partition pins' antenna diodes to the pins' new nets and put
the nets ahead of the new buffers under the trunk rule: the router changed
those two nets in every clearance session, and the shapes too close to a
trunk went 41, 30, 14 and 20 in four sessions. In the committed ECO those
nets keep the diode and their default rule, as they had as the partitions'
pin nets.

Second sign-off
~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 913 s
   PASS  lvs          12 of 12 items passed, 1202 s
   PASS  slack        70 of 70 items passed, 1312 s
   PASS  clocks       34 of 34 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 1954 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS channelizer-release: 30 passed; not applicable: frozen, rebuilt, faults, record
   antenna_strict: 10 markers, 0 on nets that the top draws, 10 inside channel_group (worst ratio 208.4, tolerance 220)

The worst clock pin slew is now 62.0 ps. The later clock at ``u_group0``
moved the worst setup path to its output: +0.072 ns at the aged slow corner
on ``u_group0/scan_out[4]`` to ``scan_out[28]`` (it was +0.332 ns), while
``scan_in[31]`` into ``u_group0/scan_in[7]`` went from +0.192 to +0.428 ns.
Hold is +0.101 ns at the fresh fast corner (``scan_in[18]`` to a scan data
input of the bin broadcast), as before. LVS compared 1,754,515 instances,
52,754 nets and 481 ports. With ``--record`` the top's rows in
``runs/signoff.csv`` were written again (setup, hold, power, cell area,
wire length, cells, timed endpoints).

Own checks
----------

.. code-block:: text

   flat_timing: core_clk arrivals in ns: top 4834 from 3.430 to 3.624; top SRAM 4 from 3.589 to 3.608; u_group0 3404 from 3.479 to 3.930; u_group0 SRAM 3 from 3.781 to 3.936; u_group1 3404 from 3.462 to 3.912; u_group1 SRAM 3 from 3.764 to 3.919; u_group2 3404 from 3.484 to 3.934; u_group2 SRAM 3 from 3.786 to 3.941; u_group3 3404 from 3.499 to 3.949; u_group3 SRAM 3 from 3.801 to 3.956
   PASS skew core_clk                  0.526 ns over 18466 sinks, limit 0.7, earliest u_forward_fft/g_register_delay[2].u_line/line[0][25]$_DFF_P_/CLK, latest u_group3/u_transpose_bank/u_bank0/u_macro/A_CLK
   PASS insertion core_clk             3.956 ns at u_group3/u_transpose_bank/u_bank0/u_macro/A_CLK, limit 5.1
   PASS sram clocks                    16 of 16 SRAM clock pins counted as sinks
   flat-timing: PASS (10 sessions)

The overlap buffer's clock pins arrive at 3.589 ns (``A_CLK``) and
3.590 ns (``B_CLK``) at the aged slow corner, the delay-line SRAMs at 3.592
and 3.608 ns, against the top's registers at 3.430 to 3.624 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - This run
   * - ``make flat-timing``
     - PASS, 10 of 10: setup +0.222 ns, hold +0.104 ns, ``core_clk`` skew
       at most 0.526 ns, insertion at most 4.142 ns (``axi_clk``), every
       SRAM clock pin counted (16 of 16)
   * - ``make view-transitions``
     - PASS, all 540 inside the table, least headroom +0.029 ns
   * - ``make current-density``
     - PASS, 23.3% (partition) and 22.5% (top) of the 70% table
   * - ``make check-floorplan-final``, ``make kit-sram-offgrid``
     - PASS (corridor 944.02 um; every kit SRAM equal to the kit's layout)
   * - ``make antenna-strict``
     - PASS, no marker on a net that the top draws
   * - ``make scan-shift``, ``make reset-x``
     - PASS (88 chains and 19,232 flops at the top, 16 and 3,404 in the
       partition; RTL and both netlists)
   * - ``make drop-reset``
     - PASS, 178 ``DROP_COUNT`` reads around 36 digitizer resets, 4 of them
       in the window where the old FIFO gave a false count

Hand-over
---------

``make handover HANDOVER_JOBS=6`` and ``make handover-replay
HANDOVER_JOBS=8`` ran on this build at commit 2b33a3a, which adds only this
record to the flow inputs of commit 7f0a4b0 (18:21 to 18:27). The hand-over
holds 36 files with a SHA-256 manifest, and its note is committed as
``runs/channelizer_route_11_note.md``. The replay timed each level from the
handed files alone:

.. code-block:: text

   channelizer    func   slow_1p08V_125C_aged  setup   +0.072240  +0.072103    -0.1  PASS
   channelizer    func   fast_1p32V_m40C       hold    +0.101348  +0.101334    -0.0  PASS
   handover-replay: PASS (16 figures, worst gap 0.4 ps)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run ``channelizer_route_10``)
     - This run, first ECO
     - This run, second ECO
   * - Top sign-off
     - PASS, 30 checks
     - FAIL on ``clocks`` (151.48 ps at ``dig_alive``)
     - PASS, 30 checks
   * - Setup, aged slow (sign-off)
     - +0.281 ns
     - +0.192 ns
     - +0.072 ns
   * - Hold, fresh fast (sign-off)
     - +0.102 ns
     - +0.101 ns
     - +0.101 ns
   * - Worst register clock slew, typical corner
     - under 150 ps
     - 151.48 ps
     - 62.03 ps
   * - Flat ``core_clk`` skew, aged slow
     - 0.499 ns (flip-flops only)
     - 0.748 ns (SRAM pins included; 0.741 ns over the flip-flops)
     - 0.526 ns (SRAM pins included)
   * - Power on the workload, static drop
     - 162.0 mW, 0.14%
     - 162.0 mW
     - 162.0 mW, 0.13% (1.57 mV on VDD)
   * - Wire length (sign-off), cells at synthesis
     - 2,487,495 um, 35,389
     - 2,482,170 um, 35,435
     - 2,481,875 um, 35,435

Not run or not met
------------------

- The stages ran one by one on a working build, not as one ``make
  signoff`` from a clean checkout; the top's ECO ran three times on it
  (twice stopped) before the committed one.
- ``make view-gap`` did not run on this build.
- The top's worst setup slack is +0.072 ns, on a partition output to a
  port, where release 1.1 had +0.281 ns.
- The nets ahead of the two balancing buffers that the ECO added stay on
  the default rule (see Fix), so at ``u_group0`` and ``u_group3`` the clock
  net ahead of the last buffer is not a 0.40 um trunk, as it is at
  ``u_group1`` and ``u_group2``.

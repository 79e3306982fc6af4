Top against partition views at the real transitions, with derates
=================================================================

The partition's timing views were written again at the transitions that the
routed top gives at each partition pin and with derated input constraints,
and the top was built again against them from placement, in a copy of the
build of run :doc:`channelizer_route_6` with eleven threads (flow inputs as
at commit 833c287, RTL 063068c). The partition's finish and ECO stages ran
again on the copied results, because their stamps list changed scripts, and
its final database came out byte for byte that of run
:doc:`channelizer_route_6` (``2fdd6812d0ad...``), so that run's partition
sign-off stands. The top's ECO of the final pass was run by hand with the
same commands as the make rule, after two passes of the clearance step had
failed (below). The layouts of this run are a trial: the views were changed
again after it (commit 8ddbd87), so a whole ``make signoff`` from a clean
checkout has still to build the committed flow inputs.

Views that were optimistic
--------------------------

Sign-off through the views met ``scan_in[36]`` into ``u_group0/scan_in[12]``
by +0.289 ns where flat timing of the same layouts met it by +0.003 ns. Three
causes were found, by reading ``write_timing_model``'s own path reports
(``sta::set_debug make_timing_model 3``) beside normal path reports of the
same session:

1. Each input's setup and hold constraint is one value, taken at the input
   transition of the session that writes the view, which was ideal. The flat
   top drives the partition inputs at up to 1.04 ns (``cfg_wdata[29]``, aged
   slow) and ``scan_in[12]`` at 0.48 ns, and the clock at 0.14 to 0.26 ns.
2. ``write_timing_model`` times the paths from the inputs without the
   session's 5% derates, on the data and on the clock alike. For
   ``scan_in[12]`` at the aged slow corner its report gives the capture
   clock 2.30 ns where the derated early latency is 2.19 ns, and the data
   0.84 ns in the first delay cell where the derated late delay is 0.89 ns:
   about 0.2 ns of optimism in each setup and each hold constraint. This is
   the part that run :doc:`channelizer_route_6` left untraced.
3. Its clock-to-output arcs carry one delay, the late one, for setup and
   hold alike.

The fixes: ``flow/scripts/write_views.tcl`` sets each input's largest and
smallest transition over the four instances (``set_input_transition -max``
and ``-min``, which ``write_timing_model`` uses for setup and for hold) from
``flow/constraints/channel_group_transitions.tcl``. That table is written by
``scripts/view_transitions.py`` from the flat top of run
:doc:`channelizer_route_6`, the largest transition times 1.15 plus 0.02 ns
and the smallest times 0.85. After ``write_timing_model``,
``flow/scripts/view_constraints.tcl`` measures each input's setup and hold
margin again from a normal, derated search and writes it into the view (354
constraints a corner). The third cause stays (see the README's weaknesses).

Gap between the views and flat timing
-------------------------------------

``make view-gap`` times the ten worst setup and hold paths through the
partition inputs, and ten of each through its outputs, each through its own
pin, flat and through the views. A positive gap is views minus flat, that is
how much the views are optimistic. Before: the layouts and views of run
:doc:`channelizer_route_6`. Same layouts: those layouts with the new views.
After: this run's top with the new views. Ranges over the ten paths, ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup: before / same layouts / after
     - Inputs, hold: before / same layouts / after
   * - ``slow_1p08V_125C_aged``
     - +0.167 to +0.474 / -0.159 to -0.017 / -0.263 to -0.112
     - +0.081 to +0.244 / -0.181 to -0.014 / -0.074 to +0.063
   * - ``slow_1p08V_125C``
     - +0.156 to +0.272 / -0.147 to -0.037 / -0.243 to -0.106
     - +0.077 to +0.225 / -0.166 to -0.012 / -0.069 to +0.059
   * - ``typ_1p20V_25C``
     - +0.120 to +0.179 / -0.077 to -0.021 / -0.129 to -0.057
     - +0.053 to +0.130 / -0.110 to -0.035 / -0.047 to +0.011
   * - ``fast_1p32V_m40C``
     - +0.074 to +0.117 / -0.055 to -0.025 / -0.079 to -0.038
     - +0.043 to +0.094 / -0.074 to -0.023 / -0.034 to +0.007
   * - ``fast_1p32V_m40C_aged``
     - +0.077 to +0.123 / -0.057 to -0.025 / -0.084 to -0.039
     - +0.047 to +0.103 / -0.078 to -0.022 / -0.036 to +0.011

On the same layouts the new views are pessimistic on every input path, by
up to 0.18 ns, from the margins on the table and from taking the worst
instance. They would have failed ``scan_in[12]`` by 0.050 ns at the aged
slow corner, which flat timing met by +0.003 ns, so the top was built again.

At the outputs the same layouts give -0.041 to +0.028 ns for setup at the
aged slow corner (before +0.088 to +0.157) and +0.028 to +0.041 ns for hold
at the typical and fast corners (before -0.044 to -0.008): the clock now
reaches the view at its real transition, and the clock-to-output arc is the
late delay. Hold through the partition's outputs is therefore up to 0.041 ns
optimistic in the views; flat timing covers it (worst such path +0.328 ns at
``fast_1p32V_m40C``).

After the rebuild, setup through the views stays pessimistic on every input
path. Hold is up to 0.063 ns optimistic on some (``u_group2/scan_in[5]`` and
``[14]`` at the slow corners), because the rebuilt top drives those inputs
more sharply than the smallest transition in the table. ``make
view-transitions`` on this run found 194 of the 1,080 transitions (108
inputs, largest and smallest, five corners) outside the table, up to
0.060 ns above a largest (``scan_en`` at 0.96 ns against 0.62 ns at the aged
slow corner) and 0.080 ns below a smallest (``cfg_addr[0]`` at 0.046 ns
against 0.12 ns). So the table now holds both runs' largest transitions
(commit 5553950), and every hold constraint is taken at the ideal edge
(commit 8ddbd87), since nothing holds the top to a smallest transition.
These views are not yet built.

The top
-------

.. image:: images/channelizer_route_7.png
   :width: 600

The floorplan is that of run :doc:`channelizer_route_6`: the four partitions
along the east edge, the SRAMs and the keep-out in the west half.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``channelizer_route_6``
     - This run
   * - Flow after the ECO, setup and hold on the flow's extraction
     - +0.45 and +0.10 ns
     - +0.15 and +0.11 ns
   * - Flow overflow and routing usage
     - 0, 6.28%
     - 0, 6.29%
   * - Trunk wire at 0.40 um on Metal4 and Metal5
     - 63,876 um
     - 63,741 um
   * - Flat timing, worst setup (aged slow) and hold (fresh fast)
     - +0.003 and +0.098 ns
     - +0.209 and +0.080 ns, 10 of 10 sessions PASS
   * - Flat worst setup endpoint
     - ``u_group0/u_transpose_bank/issue_channel[0]`` (from ``scan_in[36]``)
     - ``u_group1/u_weight_memory/macro_wdata[1]`` (scan data input)
   * - Floorplan and chains on the final databases
     - PASS
     - PASS (``make check-floorplan-final``)
   * - Kit SRAMs' off-grid pins in the top's GDS
     - 11,264, all inside kit SRAMs
     - 11,264, all inside kit SRAMs, each SRAM equal to the kit's
   * - Top sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL: 26 checks passed; slack, LVS, DRC and levels failed

Sign-off's slack check failed by 0.004 ns at the aged slow corner in mode
``func``, on ``scan_in[43]`` into ``u_group1/scan_in[3]``, one of 11,740
endpoints:

.. code-block:: text

   4.2553    7.8107 ^ input external delay
   0.1556    7.9662 ^ scan_in[43] (in)
   1.3966    9.3628 ^ hold30043/X (sg13g2_dlygate4sd3_1)   142 fF, 0.92 ns slew
   0.5358    9.8986 ^ wire9931/X (sg13g2_buf_8)
   0.0536    9.9522 ^ u_group1/scan_in[3] (channel_group)
   0.6311    9.9480   library setup time
            -0.0042   slack (VIOLATED)

The flow met it (+0.15 ns worst on its own extraction) and flat timing
meets the same input by +0.208 ns, so the miss lies in the views' pessimism
(0.21 ns on this path) and in the gap between the flow's extraction and
sign-off's maximum-RC corner (about 0.15 ns on these scan paths in this run
and in run :doc:`channelizer_route_6`, against the flow's setup margin of
0.05 ns). The top's hold repair, facing the derated hold constraints, put a
delay cell in front of a 142 fF net. The scan inputs are timed in mode
``func`` against the scan data inputs of the partition's first flops,
although ``scan_en`` is held low there; whether that timing should stand is
left to the next change of the constraints. Commit 523ca51 has the top's
flow repair setup 0.20 ns inside the limit instead of 0.05 ns; that is not
yet built.

The LVS check stopped with an error on the partition: "nothing shows that
this macro is clean". The partition's sign-off report records the hash of
its GDS, and the partition's finish stage had written the GDS again (same
database, 1,548 bytes of date stamps differ), so the report no longer
matched it. Checks that passed: lock, design, size, bench, coverage, equiv,
structure, gatesim, mutants, grid, rtl, placement, antenna, routing,
crossings, power, ir, parasitics, electrical, macros, corners, constrained,
clocks, exceptions, sdc and goals (the layouts measure 11,953,773 um2 of die).
The same cause failed two more checks, in the command's own words:

.. code-block:: text

   FAIL  drc     3 of 4 items passed, 5294 s
         fail rule/metal1_pin_Offgrid: 9216 of '3.1 metal1_pin_Offgrid: ...' at (4008.69, 2845.82) in channelizer
   FAIL  levels  0 of 1 items passed, 0 s
         fail channel_group: no run of its own has judged this GDS
   SIGNOFF FAIL channelizer (not signed off): 26 passed; failed: drc, lvs, slack, levels

With the partition not trusted, DRC looked inside it and found the kit
SRAMs' own off-grid ``metal1`` pins, which ``make kit-sram-offgrid`` holds
to the kit's layout; that check passed on this run's GDS (11,264 markers, all inside unaltered kit SRAMs). The power check
passed at 82.4 mW, against 161.6 mW in run :doc:`channelizer_route_6`; the
difference was not examined. The run wrote its figures to the trial copy's
``runs/signoff.csv``, which was not taken over.

Trunk clearance
---------------

The clearance step after the ECO found ``scan_out[60]`` on Metal4 0.18 um
off the Metal4 trunk at x 2,435.32 to 2,435.72 um, y 914 to 1,090 um, and
failed to clear it in two passes:

.. list-table::
   :header-rows: 1

   * - Pass (commit)
     - What each round blocked
     - Result
   * - 1 (as in run :doc:`channelizer_route_6`)
     - the conflicting wire's own footprint
     - the wire moved to the trunk's other side, 0.18 um off, and back, in
       each of three rounds; stopped before the fourth session would have
       failed the build
   * - 2 (5b70b05)
     - from the second round, both sides of the trunk along the conflict,
       from 0.1 um off its edge to 1 um out
     - the router moved the trunk ``clknet_1_0_2_clk`` itself, and 15 and
       then 10 shapes of other nets were left too close; stopped
   * - 3 (833c287)
     - the conflicting footprint and those of the rounds before it
     - round 1: 3 stretches, 3 shapes left; round 2: 6 stretches, 0 left;
       round 3: clear

The partition clears in one round, so its ECO is the same with each of the
three; its final database was byte for byte the same after the first and
the third.

Flow IR estimate
----------------

The final report's grid analysis now takes the kit LEF's sheet and cut
resistance (``flow/scripts/grid_resistance.tcl``).

.. list-table::
   :header-rows: 1

   * - Level, net
     - ``setRC.tcl`` resistance
     - LEF resistance
   * - Top, VDD
     - 39.7 mV (3.31%), run ``channelizer_route_6``
     - 11.4 mV (0.95%), this run
   * - Top, VSS
     - 33.3 mV (2.77%), run ``channelizer_route_6``
     - 10.6 mV (0.88%), this run
   * - Partition, VDD
     - 12.1 mV (1.01%)
     - 6.35 mV (0.53%)
   * - Partition, VSS
     - 34.0 mV (2.83%)
     - 7.18 mV (0.60%)

The partition's figures come from the flow's analysis repeated on its final
database of run :doc:`channelizer_route_6` with and without the hook, which
gave the flow log's figures exactly without it. Both rest on the flow's
default activity (0.27 W at the top at the slow corner, against the
workload's 161.6 mW).

Not checked in this run
-----------------------

- ``make antenna-strict`` (about 70 minutes) was not run on this run's GDS.
- ``make scan-shift``, ``make reset-x-netlist`` and ``make current-density``
  were not run on this run's layouts.
- The partition's sign-off was not run again. Its database is byte for byte
  that of run :doc:`channelizer_route_6`, whose sign-off passed, but its GDS
  was written again (1,548 bytes of date stamps differ), and the top's
  sign-off reads the partition's report, which names the earlier file.
- The own checks were run from the checkout at commit 8ddbd87 with
  ``BUILD`` pointing at this run's build.

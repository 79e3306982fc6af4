Integration
===========

The channelizer is handed over as a routed block with its four partitions
already placed inside it. You connect it at the chip top by its ports alone,
which :doc:`interface` lists.

Clocks
------

``s_axi_aclk`` must be ``clk`` divided by two, with every rising edge at the
block's ``s_axi_aclk`` port within 0.10 ns of the matching ``clk`` edge at the
``clk`` port, early or late, at every corner. The block's timing abstract
describes port arcs only and cannot show the paths between the two clocks, so
you must check this offset in the chip's own timing run, for example as the
difference of the two ports' clock arrivals reported at the same edge. The
block's sign-off already includes the 0.10 ns in its uncertainty between
``core_clk`` and ``axi_clk``.

``dig_clk`` is asynchronous to both and needs no relation.

Resets
------

Drive each reset low for at least its minimum length (16 ``clk`` cycles for
``rst_n``, 4 ``s_axi_aclk`` cycles for ``s_axi_aresetn``, 4 ``dig_clk``
cycles for ``dig_rst_n``) with its clock running. ``rst_n`` and
``s_axi_aresetn`` are sampled by synchronizers, so a shorter pulse may be
missed.

Test
----

Hold ``scan_mode`` and ``scan_en`` low in functional use. In test mode every
reset comes straight from its port and each scan chain is independent, so you
can connect the 88 chains to the chip's test controller in any grouping.

Weights
-------

The weight memories are RAMs and are not cleared by reset. Load both pages of
every partition before you select them.

Hand-over
---------

``make handover``, run after ``make signoff``, collects what the chip top
needs into ``build/handover``, with a SHA-256 manifest:

- ``channelizer/``: the routed top's GDS (the partitions and the kit SRAMs
  inside it), its abstract LEF, its netlist with and without supply pins, and
  one Liberty view for each of the five corners in ``lib/``;
- ``channel_group/``: the same for the partition, whose views the top's own
  sign-off reads;
- ``longlife/longlife.py``: the long-life set-up, which derives the aged
  and derated views from the kit's Liberty;
- ``integration.rst``: these notes;
- ``NOTE.md``: the one-page note of fresh and aged slack at every corner, at
  each level and flat, and of grid current density, static drop and power at
  both levels, written by ``scripts/handover_note.py`` from the sign-off
  reports and the project's own checks.

The top's views are written from the flat design, both levels' netlists and
sign-off parasitics in one session, in mode ``func``, one corner a session,
without port drivers. Their setup and hold constraints are single values
taken at an ideal input transition, so a port that the chip drives with a slow
transition needs more setup time and less hold time than its view gives. In a
trial on the layouts of run ``channelizer_route_5`` at the aged slow corner,
a 0.5 ns transition on every data input added 0.10 to 0.21 ns to each input's
setup constraint and took as much from its hold constraint. Drive the block's
inputs with sharp transitions, or keep that much margin on them in the chip's
timing.

No view of mode ``shift`` is handed over: the block's own sign-off times scan
shift at 25 MHz at every corner, and the ``func`` views carry the
``scan_in`` and ``scan_out`` arcs with ``scan_en`` and ``scan_mode`` held
low.

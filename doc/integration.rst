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

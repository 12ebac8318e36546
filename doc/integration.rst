Integration notes
=================

Milkfish-PRACH is delivered as one hard block, ``prach_top``, with the four
lane partitions inside it. The SoC places two copies, one for each group of
four receive streams.

Clocks and resets
-----------------

``core_clk`` enters at the north edge, at the centre beside the formatter
pins, and must come from a 1.0 GHz source. Each ``lane<N>_clk`` comes from its
converter link at 122.88 MHz and enters at the south edge under its partition.
``fabric_clk`` is the AHB-Lite clock at 250 MHz, on the west edge. The block
treats all six clocks as asynchronous to each other.

``core_rst_n`` and ``lane<N>_rst_n`` may be asserted at any time and are
synchronized inside. ``fabric_rst_n`` is the AHB-Lite bus reset and must be
asserted and released on ``fabric_clk`` edges, like the bus signals. Clocks
must run while a reset is asserted, because every register outside the
synchronizers is reset synchronously.

Timing at the ports
-------------------

The budgets at the block's ports are the specification's (lane inputs 3.7 ns
after the lane edge, AHB-Lite 2.0 ns in and out, ``symbol_strobe`` 0.4 ns,
the formatter port 0.65 ns both ways) and count from the mean clock arrival
at the block's registers. The formatter flops keep 350 ps inside the block,
so the SoC's wire to the formatter has the rest of the period. The views are
characterized with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load at every
port.

Hand-off views
--------------

The hand-off set is the GDS, LEF, Liberty at SS, TT and FF (each written in a
session of its own), the netlist, SPEF and SDC of both levels. Today the flow
writes the partition's LEF and Liberty from its clock-tree database for the
top's placement; routed views are not built yet, and the README says what is
open. The SRAM
timing is the kit's typical-only estimate, so every figure that rests on it
is an estimate, and sign-off derates it by 10%.

Scan
----

In the ``shift`` mode every clock runs at 10 ns from its own port, with
``scan_en`` and ``test_mode`` high. The block has 20 chains on
``scan_in[19:0]`` and ``scan_out[19:0]``, one clock domain each. Chains 4N to
4N+3 run through lane partition N (three in ``core``, one in its lane clock),
chains 16 to 18 through the top in ``core`` and chain 19 through the AHB
slave in ``fabric``. ASAP7's scan flops have an inverting output, so a chain
of odd length returns its input inverted.

Power
-----

The supply pins are the top's M7 straps. The static IR-drop budget is 1.4% at
the top and 0.5% in each partition, so the SoC grid above must be designed to
the feed model that the specification states.

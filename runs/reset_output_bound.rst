Reset bound at the unit port
============================

The placement summary first reported only the two clocks' path groups. Timing the placed 20,830-cell block
in both modes showed a miss in the group of bounded paths, which that summary left out::

    rst_unit_n (input)     unit_valid (output)    -144.56

``unit_valid`` is ANDed with the unit reset synchronizer's output, so a reset pin clears it at once. The
constraints bounded every path from the reset pins to one core period (1,111 ps), and the port's output
budget of 940 ps on clk_unit then left 171 ps for a path of 316 ps from the pins, through the reset
buffers, to the east edge.

The receiver samples ``unit_valid`` on clk_unit, so that path is now bounded to one unit period (1,876 ps)
in both modes, with its reason written above it. The other reset paths keep the core period, under which
``sec_ready`` has 279 ps to spare. The placement summary now also gives the worst slack and the total
negative slack over all groups.

===========================  =============  ==============
Figure                       Before         After
===========================  =============  ==============
Reset pins to unit_valid     -144.6 ps      +620.4 ps
Worst slack, all groups      -144.6 ps      +78.8 ps
===========================  =============  ==============

Both figures come from the same placed database, timed again with the new constraints. The flow was then
rerun from synthesis. On that rerun, clk_core closed at +0.015 ns instead of +0.079 ns, clk_unit at +0.456 ns
and every group at +0.015 ns, with 22,341 cells, 4.5% SLVT and an overflow of 0.098. The netlist and
placement differ between the runs, so a spread of 60 ps in clk_core slack at this stage is to be expected.
The early sign-off run still passes its constraint checks with the added exception.

Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV on cells and nets,
10% on the macros, the constraints' uncertainties and ideal clocks, on wires estimated from placement. There
is no clock tree and no routing yet, so overflow is that of global placement and no DRC count exists.

=======================  ===========  ========  =============  =============  ========  ==========  ========  =====  ===========
Run                      Cells        Stage     clk_core WNS   clk_unit WNS   TNS       Hold WNS    Overflow  DRC    Area
=======================  ===========  ========  =============  =============  ========  ==========  ========  =====  ===========
`synthesis_ways`_        19,985 to    netlist   n/a            n/a            n/a       n/a         n/a       n/a    2,945 to
                         20,707                                                                                      3,045 um2
`floorplan_east_row`_    20,707       grid      n/a            n/a            n/a       n/a         n/a       n/a    n/a
                                      (failed)
`placement_first`_       20,694       placed    +0.040 ns      +0.554 ns      0         +0.007 ns   0.100     n/a    10,538 um2
`placement_second`_      20,830       placed    +0.079 ns      +0.382 ns      0         +0.007 ns   0.100     n/a    10,554 um2
`reset_output_bound`_    20,830       placed    +0.015 ns      +0.456 ns      0         +0.007 ns   0.098     n/a    10,560 um2
`check_moved_pin`_       20,830       check     n/a            n/a            n/a       n/a         n/a       n/a    n/a
                                      (failed)
`constraints_early`_     20,707       global    n/a            n/a            n/a       n/a         0.099     n/a    n/a
=======================  ===========  ========  =============  =============  ========  ==========  ========  =====  ===========

Cells are those of the synthesized netlist. Area is that of cells and macros after repair, which covers
51% of the core. Hold is with ideal clocks and is no judgement of the final hold margin.

.. _synthesis_ways: synthesis_ways.rst
.. _floorplan_east_row: floorplan_east_row.rst
.. _placement_first: placement_first.rst
.. _placement_second: placement_first.rst
.. _reset_output_bound: reset_output_bound.rst
.. _check_moved_pin: check_moved_pin.rst
.. _constraints_early: constraints_early.rst

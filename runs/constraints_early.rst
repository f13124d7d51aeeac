Constraints in the early sign-off run
=====================================

The sign-off command's early run judges the constraints of both modes, the exceptions and the taps on a
placed DEF. It was run on the globally placed and stitched DEF of the 20,707-cell netlist, with a
configuration written for the trial under ``build/``.

With the locked limits alone, lock, taps, exceptions and ``constrained`` passed, and ``sdc`` failed in both
modes because the limits name no budget, driver or load for some ports:

- the scan ports, and ``sec_ready`` as an output,
- every port in the shift mode,
- the driving cells (BUFx4 on the clocks, BUFx2 elsewhere) and the 4 fF output load.

With these entries added to the trial configuration, every group that the early run judges passed:

========================================  =====================  ===================
Entry                                     Ports                  Value
========================================  =====================  ===================
Output budget, functional mode            ``sec_ready``          0 to 0.500 ns
Input and output budget                   ``scan_*``             0 to 0.400 ns
Input and output budget, shift mode       all                    0 to 0.400 ns
Driver                                    ``clk_*``              BUFx4_ASAP7_75t_L
Driver and load                           all                    BUFx2_ASAP7_75t_L,
                                                                 4 fF
========================================  =====================  ===================

=============  ==============  =============
Group          Limits alone    With entries
=============  ==============  =============
lock           pass            pass
placement      pass            pass
exceptions     pass            pass
constrained    pass            pass
sdc            13 of 21        21 of 21
=============  ==============  =============

The reset pins are timed by their bound of one core period alone, with no port budget, which the run
notes. The project's own sign-off configuration needs the entries above.

Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV on cells and nets,
10% on the macros and the constraints' uncertainties. Placed rows use ideal clocks and wires estimated from
placement, the clock tree row propagated clocks on estimated wires, and routed rows extracted wires, with
hold at FF from the clock tree on. Sign-off rows give sign-off's worst setup slack over both modes in the
clk_core column. Overflow is that of global placement for placed rows and the count of gcell edges over
their real capacity for routed rows. DRC is the router's own count for routed rows and the number of failed
rules of the kit's deck for sign-off rows.

=======================  ===========  ========  =============  =============  ========  ==========  ========  ======  ===========
Run                      Cells        Stage     clk_core WNS   clk_unit WNS   TNS       Hold WNS    Overflow  DRC     Area
=======================  ===========  ========  =============  =============  ========  ==========  ========  ======  ===========
`synthesis_ways`_        19,985 to    netlist   n/a            n/a            n/a       n/a         n/a       n/a     2,945 to
                         20,707                                                                                       3,045 um2
`floorplan_east_row`_    20,707       grid      n/a            n/a            n/a       n/a         n/a       n/a     n/a
                                      (failed)
`placement_first`_       20,694       placed    +0.040 ns      +0.554 ns      0         +0.007 ns   0.100     n/a     10,538 um2
`placement_second`_      20,830       placed    +0.079 ns      +0.382 ns      0         +0.007 ns   0.100     n/a     10,554 um2
`reset_output_bound`_    20,830       placed    +0.015 ns      +0.456 ns      0         +0.007 ns   0.098     n/a     10,560 um2
`check_moved_pin`_       20,830       check     n/a            n/a            n/a       n/a         n/a       n/a     n/a
                                      (failed)
`constraints_early`_     20,707       global    n/a            n/a            n/a       n/a         0.099     n/a     n/a
`clock_tree_fishbone`_   27,435       clock     +0.050 ns      +0.623 ns      0         +0.010 ns   n/a       n/a     11,069 um2
                                      tree
`macro_pin_access`_      27,533       route     n/a            n/a            n/a       n/a         0         n/a     n/a
                                      (failed)
`power_grid_stacks`_     28,366       routed    +0.050 ns      +0.666 ns      0         +0.011 ns   0         49,369  11,153 um2
`signoff_first`_         28,366       sign-off  -0.007 ns      n/a            n/a       +0.008 ns   n/a       8       11,153 um2
`signoff_second`_        28,329       sign-off  +0.026 ns      n/a            n/a       +0.008 ns   n/a       0       11,151 um2
`repair_both_modes`_     28,290       routed    +0.095 ns      +0.648 ns      0         +0.008 ns   0         0       11,151 um2
`repair_both_modes`_     28,507       ECO       +0.095 ns      +0.648 ns      0         +0.011 ns   0         0       11,169 um2
`clock_tree_fishbone`_   27,850       clock     +0.055 ns      +0.624 ns      0         +0.011 ns   n/a       n/a     11,114 um2
                                      tree
`signoff_handoff`_       28,704       routed    +0.125 ns      +0.640 ns      0         +0.008 ns   0         0       11,193 um2
`signoff_handoff`_       28,894       ECO       +0.125 ns      +0.640 ns      0         +0.013 ns   0         0       11,209 um2
`signoff_handoff`_       28,894       sign-off  +0.069 ns      n/a            n/a       +0.012 ns   n/a       0       11,209 um2
`signoff_clean`_         28,894       sign-off  +0.069 ns      n/a            n/a       +0.012 ns   n/a       0       11,209 um2
`synthesis_final`_       21,412       netlist   n/a            n/a            n/a       n/a         n/a       n/a     3,117 um2
`signoff_final_limits`_  28,894       sign-off  +0.069 ns      n/a            n/a       +0.012 ns   n/a       0       11,209 um2
`worst_paths`_           28,894       analysis  +0.134 ns      +0.645 ns      0         +0.012 ns   n/a       n/a     n/a
`views_release`_         28,894       views     n/a            n/a            n/a       n/a         n/a       n/a     n/a
`release_1_0`_           28,894       sign-off  +0.069 ns      n/a            n/a       +0.012 ns   n/a       0       11,209 um2
`eco1_stage`_            28,964       ECO 1     +0.122 ns      +0.640 ns      0         +0.013 ns   0         0       11,221 um2
`eco1_stage`_            28,964       sign-off  +0.069 ns      n/a            n/a       +0.012 ns   n/a       0       11,221 um2
`release_1_1`_           28,964       sign-off  +0.069 ns      n/a            n/a       +0.012 ns   n/a       0       11,221 um2
`eco1_hunt_checks`_      28,964       checks    n/a            n/a            n/a       n/a         n/a       n/a     n/a
`closure_1ghz`_          23,634       placed    +0.016 ns      +0.646 ns      0         +0.006 ns   0.100     n/a     n/a
`closure_1ghz`_          24,528       placed    +0.092 ns      +0.628 ns      0         +0.005 ns   0.100     n/a     10,896 um2
`closure_1ghz`_          31,194       ECO       +0.055 ns      +0.595 ns      0         +0.014 ns   0         0       11,515 um2
`signoff_2_0`_           31,194       sign-off  +0.004 ns      n/a            n/a       +0.013 ns   n/a       0       11,515 um2
`release_2_0`_           31,194       sign-off  +0.004 ns      n/a            n/a       +0.013 ns   n/a       0       11,515 um2
`worst_paths_1ghz`_      31,194       analysis  +0.060 ns      +0.597 ns      0         +0.013 ns   n/a       n/a     n/a
`survivors_2_0`_         n/a          mutants   n/a            n/a            n/a       n/a         n/a       n/a     n/a
`port_reset_gate`_       30,813       ECO       +0.065 ns      +0.570 ns      0         +0.013 ns   0         0       11,490 um2
`port_reset_gate`_       30,813       sign-off  -0.006 ns      n/a            n/a       +0.013 ns   n/a       n/a     11,490 um2
`port_reset_gate`_       30,787       ECO       +0.074 ns      +0.578 ns      0         +0.011 ns   0         0       11,482 um2
`port_reset_gate`_       30,787       sign-off  +0.054 ns      n/a            n/a       +0.009 ns   n/a       0       11,482 um2
=======================  ===========  ========  =============  =============  ========  ==========  ========  ======  ===========

From ``closure_1ghz`` on, rows are timed at the 1 GHz grade (1.000 ns). Its first row is the folded
1.1 RTL in the fixed outline, the next two the final 2.0 RTL placed and after the ECO stage, and
``signoff_2_0`` the 1 GHz sign-off of that layout, which is open on the mutant draw alone. Its worst
setup slack is the reset bound to ``sec_ready`` (+0.004 ns), which the flow read at +0.014 ns.
``survivors_2_0`` settles the five survivors of that mutant draw by the project's own proofs and traces.
``port_reset_gate`` gates ``unit_valid`` with the unit synchronizer's port branch: its first two rows are
the layout of that RTL alone and the slack, electrical and clocks checks of its 1 GHz sign-off, which
missed on the reset bound to ``sec_ready``, and the last two the layout with the pins' AND and the core
gates' reset term placed at ``rst_core_n``, and its whole 1 GHz sign-off run, open on the mutant draw
alone. That layout is the current 2.0 layout.

The two ``eco1_stage`` rows are the ECO stage on the routed 1.0 database and its sign-off run
(``eco1_signoff``), whose configuration also judges the layout against its frozen start: 80 cells added,
10 removed, none moved and 143 nets rerouted. ``eco1_hunt_checks`` changed only test cases and own checks,
and ``release_1_1`` was run again on them with the same figures. The ``worst_paths`` row splits the slack of ``signoff_final_limits`` by clock group, since the worst
setup slack of that run (+0.069 ns) belongs to the reset bound on ``sec_ready``. The ``synthesis_ways`` row
is from RTL before the freeze, and ``synthesis_final`` holds the count of the frozen RTL.

Cells are those of the synthesized netlist up to placement and those of the layout, without fillers and
taps, from the clock tree on. Area is that of cells and macros after repair, which covers 51% of the core
after placement and 53% after routing. Hold on placed rows is with ideal clocks and is no judgement of the
final hold margin.

.. _synthesis_ways: synthesis_ways.rst
.. _floorplan_east_row: floorplan_east_row.rst
.. _placement_first: placement_first.rst
.. _placement_second: placement_first.rst
.. _reset_output_bound: reset_output_bound.rst
.. _check_moved_pin: check_moved_pin.rst
.. _constraints_early: constraints_early.rst
.. _clock_tree_fishbone: clock_tree_fishbone.rst
.. _macro_pin_access: macro_pin_access.rst
.. _power_grid_stacks: power_grid_stacks.rst
.. _signoff_first: signoff_first.rst
.. _signoff_second: signoff_second.rst
.. _repair_both_modes: repair_both_modes.rst
.. _signoff_handoff: signoff_handoff.rst
.. _signoff_clean: signoff_clean.rst
.. _synthesis_final: synthesis_final.rst
.. _signoff_final_limits: signoff_final_limits.rst
.. _worst_paths: worst_paths.rst
.. _views_release: views_release.rst
.. _release_1_0: release_1_0.rst
.. _eco1_stage: eco1_stage.rst
.. _release_1_1: release_1_1.rst
.. _eco1_hunt_checks: eco1_hunt_checks.rst
.. _closure_1ghz: closure_1ghz.rst
.. _signoff_2_0: signoff_2_0.rst
.. _release_2_0: release_2_0.rst
.. _worst_paths_1ghz: worst_paths_1ghz.rst
.. _survivors_2_0: survivors_2_0.rst
.. _port_reset_gate: port_reset_gate.rst

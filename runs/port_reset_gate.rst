Reset gate of the unit port
===========================

``unit_valid`` was ``out_valid & rst_n``, with ``rst_n`` the unit
synchronizer's output. With ``scan_mode`` at 0 the reset pins reached the
port only through the asynchronous clear of ``u_unit_reset.reset_stage2``,
which the timer does not follow. Synthesis had built the gate as a NOR2 of
``out_valid`` and an OA222 of ``scan_mode``, ``reset_stage2`` and the pins'
AND, in which the pins drive a consensus input that can never change the
output. The row that sign-off reported for the bound of 1,876 ps (+0.354 ns
at 1 GHz) was that input. The real path was timed at neither grade.

The new check ``make check-port-reset`` holds every register output in the
cone of each gated port at each value in turn, under the functional mode's
case analysis, and asks whether each reset pin can close the port. It times
each closing path through the port gate's input at SS at both grades, with
the slow view's parasitics. On the routed layout of ``fae1c79`` (DEF
``5f77734beede``) it failed::

    port_reset: unit_valid from rst_core_n: reaches gate inputs _23745_/B; closes the port in 0 of 8 held states
    port_reset: unit_valid from rst_unit_n: reaches gate inputs _23745_/B; closes the port in 0 of 8 held states
    port_reset: FAIL rst_core_n reaches unit_valid through _23745_/B but can't close it with the sequential
    inputs held, so the port closes only through a flop's clear; ...

The same run gave +4.1 ps from ``rst_core_n`` to ``sec_ready`` at 1 GHz,
which is sign-off's worst setup slack of that grade (+0.004 ns), so the
check's timing agrees with sign-off's on that path.

The RTL fix
-----------

``unit_valid`` now takes the unit synchronizer's ``port_rst_n``, ``rst_a_n &
(reset_stage2 | scan_mode)``, as the core ports take the core
synchronizer's. The layout built from it passed the check at ``unit_valid``
(+307.1 ps from ``rst_core_n``) and failed sign-off's slack check at 1 GHz::

    fail output_setup/func/SS: -0.005646 ns, rst_core_n to sec_ready

The pins' AND now drives the unit gate as well, and global placement drew
it from beside the synchronizers (x = 215 um) to x = 244 um, toward the
unit port, while its loads stayed at 216 um. The path from ``rst_core_n``
(south edge, x = 163 um) ran 81 um east to the AND and 183 um back west to
``sec_ready``. It took 229 ps of logic from the pin, where the layout of
``fae1c79`` took 198 ps::

    276.7 v rst_core_n (in)
    300.5 v rebuffer2/Y (BUFx2_ASAP7_75t_SL)
    319.6 v load_slew2426/Y (BUFx12f_ASAP7_75t_SL)
    347.3 v load_slew2441/Y (BUFx12f_ASAP7_75t_SL)
    373.5 v _23847_/Y (AND2x4_ASAP7_75t_SL)
    ...
    505.6 v sec_ready (out)       required 500.0, slack -5.6

The flow's own extraction read the path at +6.2 ps, 11.8 ps better than
sign-off's, and its setup repair, which aims 25 ps above zero, stopped at
+5.3 ps. Two repairs of the routed database were tried and not kept:
repair at a higher price of area changed nothing, and letting the repair
size the port buffers gained 4 ps in the flow's reading, less than the
gap.

The placement fix
-----------------

``flow/reset_gates.tcl`` runs after global placement. It finds the logic
between ``rst_core_n`` and the gates of ``sec_ready`` and ``map_valid`` by
the netlist and moves the pins' AND, its inverter and the AO21 that forms
the gates' reset term to the first row above the macros at the pin, which
lies between the two gates. The gates and the repeaters stay where they
are, and detailed placement legalizes the moved cells.

A first version also moved seven repeaters that global placement had put
on those wires. It gave +64.4 ps to ``sec_ready``, but the ``clk_core``
spine dipped to M4 where it crossed the power stacks at x = 186.25 um
(0.12 um of wire beyond pin access), the reroute step gave the same wire,
and the layout rules failed with 3 findings. The repeaters belong along
their wires, so the step now leaves them alone. The layout of that version
gave 0, 0, 0 in the layout rules.

Results
-------

================================== ============== ============== ==============
Figure                             ``fae1c79``    RTL fix alone  RTL and
                                                                 placement
================================== ============== ============== ==============
Synthesized cells                  22,694         22,804         22,804
Cells in the layout                31,194         30,813         30,787
Flow, ``clk_core`` after the ECO   +0.055 ns      +0.065 ns      +0.074 ns
Flow, every group after the ECO    +0.014 ns      +0.005 ns      +0.058 ns
Sign-off setup, 1 GHz, SS          +0.004 ns      -0.006 ns      +0.054 ns
Sign-off setup, 900 MHz, SS        +0.115 ns      not run        +0.165 ns
Sign-off hold, FF                  +0.013 ns      not run        +0.009 ns
``rst_core_n`` to ``sec_ready``    +4.1 ps        -5.6 ps        +54.0 ps
``rst_core_n`` to ``map_valid``    +38.6 ps       +51.6 ps       +76.1 ps
``rst_core_n`` to ``unit_valid``   not closed     +307.1 ps      +339.1 ps
Wire                               231,790 um     234,837 um     235,119 um
Layout rules                       0, 0, 0        0, 0, 0        0, 0, 0
================================== ============== ============== ==============

The three reset rows are the check's, at 1 GHz. The sign-off rows of the
last column are those of the whole runs with ``--record`` on commit
``4977627``, which wrote both grades' rows of ``runs/signoff.csv``, and the
middle column's sign-off row comes from a run of the slack, electrical and
clocks checks alone. At 900 MHz the check gave +165.0 ps to ``sec_ready``
and the same +339.1 ps to ``unit_valid``. ``make check-port-reset-bad``,
which moves the closing gate inputs to the unit synchronizer's second stage
in a copy of the layout, fails at all three ports, as it must.

The hold slack fell from +0.013 to +0.009 ns at FF, still above the 6 ps
that the integration notes ask the chip to keep.

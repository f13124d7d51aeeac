Setup repair in both modes
==========================

After the second sign-off run the worst setup slack lay in the shift mode, at +0.026 ns against +0.078 ns
in the functional mode. The path is the reset pins' bound of one core period to ``sec_ready``::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: sec_ready (output port clocked by clk_core)
    Path Group: path delay
    0.0257   slack (MET)

With ``scan_mode`` held at 1 the resets bypass their synchronizers, so this path runs through other gates
than in the functional mode, and the flow repaired setup in the functional mode alone. Setup is now
repaired once with the test controls at 0 and once more with them at 1, before hold is repaired with them
free. The clock trees, routing and ECO stages share that sequence.

================================  ===========  ===========
Sign-off, slack, electrical,      Before       After
clocks (--only)
================================  ===========  ===========
Setup slack, func, SS             +0.078 ns    +0.087 ns
Setup slack, shift, SS            +0.026 ns    +0.087 ns
Hold slack, FF                    +0.008 ns    +0.008 ns
Clock skew                        0.026 ns     0.025 ns
Hold buffers, routing stage       874          845
================================  ===========  ===========

The three checks pass on both layouts. The other checks were not run on the second layout.

The ECO stage then found 217 ends under its hold margin of 5 ps on the extracted wires, added a buffer at
each and rerouted them with no violation left. It ends at +0.095 ns on clk_core and +0.011 ns of hold, with
28,507 cells.

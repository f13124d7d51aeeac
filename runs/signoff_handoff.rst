Hand-off layout with the run-time abstracts
===========================================

The hand-off layout is the ECO stage's (``build/flow/eco``), and it was routed against the run-time copies
of the macro abstracts. To judge it as handed off, a copy of the sign-off configuration under
``build/signoff-runs`` named the ECO's DEF and GDS under ``[files]`` and each macro's copy as its ``lef``.
Six checks ran, and all passed::

    PASS  lvs          7 of 7 items passed, 100 s
    PASS  electrical   13 of 13 items passed, 144 s
    PASS  slack        42 of 42 items passed, 145 s
    PASS  macros       11 of 11 items passed, 145 s
    PASS  routing      6 of 6 items passed, 201 s
    PASS  clocks       16 of 16 items passed, 324 s

=================================  ===============  ===============
Figure                             Second run       Hand-off
=================================  ===============  ===============
Layout judged                      final            ECO
Macro abstracts                    kit's            run-time copies
Clock cells                        SLVT and LVT     LVT
Setup slack, worst, SS             +0.026 ns        +0.069 ns
Hold slack, FF                     +0.008 ns        +0.012 ns
Clock skew                         26 ps            31.8 ps
Router violations, sign-off        4,306            0
=================================  ===============  ===============

On the flow's own extraction the final stage's layout holds by 8 ps, and the ECO adds 190 buffers where
hold was under its margin of 5 ps. A first run of the same checks, on the layout before the tree and routing
stages held the test controls at 0 outside repair, gave +0.075 ns of setup and +0.012 ns of hold. The checks that were left out of this run passed in the second whole run, apart from
``crossings`` and ``record``, which wait on the configuration, and they were not run again on this layout.

Global routing of this layout left 6 gcell edges one track over the adjusted capacity and none over the real
capacity, all in the middle of the band between x = 173 um and 197 um, where the lanes meet. None lies at a
mouth of the band, so no soft blockage was placed there.

A whole run with the same configuration followed, with ``--record``, and it wrote ``runs/signoff.csv``::

    SIGNOFF PASS coronet_pua: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===============
Figure                             Whole run
=================================  ===============
Setup slack, worst, SS             +0.069 ns
Hold slack, FF                     +0.012 ns
Clock latency, clk_core, SS        0.266 ns
Clock skew                         31.8 ps
Port skew                          15.5 ps
Power                              73.0 mW
IR drop                            2.02% (14.1 mV)
Utilization                        53.6%
Placed cells                       28,894
Wire length                        222,651 um
Router violations, sign-off        0
=================================  ===============

The DRC deck again ran on 47 of the 231 windows that it draws. Power and IR drop rest on the macros' typical
views and the specification's macro figures, so they are estimates.

Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit ``7b2be8d``, with an empty
build folder, at eight threads. It rebuilt synthesis, floorplan, placement,
clock trees, routing, the ECO stage and the hand-off views in about seven
minutes, then ran the whole sign-off and the project's own checks. The
whole make took 11 minutes.

The sign-off verdict::

    PASS  slack        42 of 42 items passed, 162 s
    PASS  routing      6 of 6 items passed, 306 s
    PASS  gatesim      24 of 24 items passed, 372 s
    PASS  mutants      2 of 2 items passed, 492 s
    PASS  drc          3 of 3 items passed, 499 s
    PASS  ir           2 of 2 items passed, 538 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS coronet_pua: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of the hand-off run (``signoff_handoff``), so the
flow repeats exactly at a fixed thread count:

=================================  ===============
Figure                             Clean checkout
=================================  ===============
Setup slack, worst, SS             +0.069 ns
Hold slack, FF                     +0.012 ns
Clock skew                         31.8 ps
Power                              73.0 mW
IR drop                            2.02%
Utilization                        53.6%
Die                                324.972 x 66.960 um
Placed cells                       28,894
Router violations, DRC violations  0, 0
=================================  ===============

The project's own checks then stopped at the equivalence proof, because
``make checks`` asked for the netlist of CI's placed layout without
building it. ``checks`` now depends on ``ci-equivalence``, which runs the
CI flow first. Run again on the same build, every own check passed::

    layout_rules: PASS trunk_below_m5 0 reserved_track 0 unpadded 0
    utilization: PASS utilization 0.508, target 0.50 +/- 0.10
    clock_tree: PASS clk_core insertion_ps 300.3 skew_ps 48.9, clk_unit insertion_ps 117.5 skew_ps 29.7
    slvt: PASS SLVT share at most 0.35: build/flow/synth/coronet_pua.v 0.006, build/flow/eco/coronet_pua.v 0.019
    scan_shift: PASS 16 chains, 4367 flops, every pattern bit seen at scan_out
    reset_x: PASS 0 unknown in 8425 samples after reset
    equivalence: PASS EQUIVALENT 165 outputs and 1544 points compared, registers 4417 in the RTL and 4402 in the netlist

The DRC deck again ran on a sample of its windows, and the macro figures
rest on typical-only views.

A whole sign-off run repeated on the same build at commit ``6eb4d57``, with
``signoff/pending`` in place, gave ``SIGNOFF PASS coronet_pua: 29 passed``
and the same figures.

Release 1.0
===========

``make release`` ran in a fresh clone of commit ``50e7042`` with an empty
build folder, at eight threads. It rebuilt synthesis, floorplan, placement,
clock trees, routing, the ECO stage and the hand-off views, then ran
``signoff run signoff/coronet_pua.toml --release`` and the project's own
checks. The make took 11 minutes 32 seconds.

The verdict::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  slack        42 of 42 items passed, 137 s
    PASS  lvs          7 of 7 items passed, 222 s
    PASS  routing      6 of 6 items passed, 276 s
    PASS  drc          3 of 3 items passed, 488 s
    PASS  mutants      2 of 2 items passed, 488 s
    PASS  ir           2 of 2 items passed, 492 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS coronet_pua: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release, with no check left out and no pending
row. The project's own checks on the same build::

    layout_rules: PASS trunk_below_m5 0 reserved_track 0 unpadded 0
    utilization: PASS utilization 0.508, target 0.50 +/- 0.10
    clock_tree: PASS clk_core insertion_ps 300.3 skew_ps 48.9, clk_unit insertion_ps 117.5 skew_ps 29.7
    slvt: PASS SLVT share at most 0.35: build/flow/synth/coronet_pua.v 0.006, build/flow/eco/coronet_pua.v 0.019
    scan_shift: PASS 16 chains, 4367 flops, every pattern bit seen at scan_out
    reset_x: PASS 0 unknown in 8425 samples after reset
    equivalence: PASS EQUIVALENT 165 outputs and 1544 points compared, registers 4417 in the RTL and 4402 in the netlist
    abstract: PASS ports, pin table, supply pins, reserved tracks and coverage
    correlation: PASS 32 slack figures and 4 insertions, 2 explained

The views' manifest names commit ``50e7042`` with a clean work tree. The
routed DEF is the same file as in ``signoff_final_limits``, and every figure
of the report equals that run's, apart from the bench's run time.

=================================  ===============
Figure                             Release 1.0
=================================  ===============
Setup slack, worst, SS             +0.069 ns
Hold slack, FF                     +0.012 ns
Clock skew (sign-off)              31.8 ps
Mean clock arrival, SS             clk_core 266 ps, clk_unit 106 ps
Power at the workload              73.0 mW
IR drop                            2.02%
Utilization, routed                53.6%
Die                                324.972 x 66.960 um (21,760.1 um2)
Synthesized, placed cells          21,412, 28,894
Router violations, DRC violations  0, 0
Coverage, lines and branches       98.9%, 96.3%
Mutants caught                     26 of 30, 18 of 20
=================================  ===============

``runs/signoff.csv``, which the release run compares its figures with, was
then written again from the same build by ``signoff run
signoff/coronet_pua.toml --record`` (a whole run of its own, since a
release run can't record). That run gave SIGNOFF PASS with 28 checks passed,
wrote 16 figures, and left the file equal, byte for byte, to the one
committed.

``make checks-bad`` in the same checkout then ran each of the nine own
checks on its planted fault, and each failed, as it must. CI (``.ci/run``)
passed on commit ``50e7042`` in a fresh clone with an empty home folder in
5 minutes 49 seconds.

Not run: flat timing at a chip level, and any use of the views at a chip
level.

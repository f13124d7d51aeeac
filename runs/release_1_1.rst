Release 1.1
===========

``make release`` ran in a fresh clone of commit ``02a0f53`` with an empty
build folder, at eight threads. It rebuilt the 1.0 flow from synthesis to
the timing ECO and the 1.0 views, then the patched copy, its synthesis, the
ECO 1 stage and the 1.1 views, and ran ``signoff run --release`` and the
project's own checks on each configuration in turn. The make took 22
minutes 40 seconds.

The verdicts::

    SIGNOFF PASS coronet_pua: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS coronet_pua_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lines of the ECO configuration's report::

    PASS  bench        16 of 16 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 163 s
    PASS  slack        42 of 42 items passed, 164 s
    PASS  frozen       7 of 7 items passed, 211 s
    PASS  rtl          6 of 6 items passed, 273 s
    PASS  lvs          7 of 7 items passed, 293 s
    PASS  gatesim      24 of 24 items passed, 491 s
    PASS  mutants      2 of 2 items passed, 534 s
    PASS  drc          3 of 3 items passed, 551 s
    PASS  ir           2 of 2 items passed, 555 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

Both reports mark the run as a release, with no check left out and no
pending row. The frozen check found no change to ports, pins, pin order,
outline, placement or the clock tree beyond its 23 listed exceptions, each
of which matched. The project's own checks on the ECO build::

    layout_rules: PASS trunk_below_m5 0 reserved_track 0 unpadded 0
    utilization: PASS utilization 0.536, target 0.50 +/- 0.10
    clock_tree: PASS clk_core insertion_ps 300.3 skew_ps 48.9, clk_unit insertion_ps 117.5 skew_ps 29.7
    slvt: PASS SLVT share at most 0.35: build/eco1/synth/coronet_pua.v 0.006, build/flow/eco1/coronet_pua.v 0.019
    scan_shift: PASS 16 chains, 4380 flops, every pattern bit seen at scan_out
    reset_x: PASS 0 unknown in 8425 samples after reset
    equivalence: PASS EQUIVALENT 165 outputs and 1544 points compared, registers 4430 in the RTL and 4415 in the netlist
    abstract: PASS ports, pin table, supply pins, reserved tracks and coverage
    correlation: PASS 32 slack figures and 4 insertions, 2 explained

The own checks on the 1.0 build gave the lines of ``release_1_0`` again,
figure for figure. The utilization check reads the routed ECO layout (53.6%)
where the 1.0 check reads the placed one (50.8%), since the ECO has no
placement stage of its own. Both routed DEFs are the same files, byte for
byte, as those of the build that made ``eco1_stage``, and the 1.1 views'
manifest names commit ``02a0f53`` with a clean work tree.

=================================  ===============  ===============
Figure                             Release 1.1      Release 1.0
=================================  ===============  ===============
Setup slack, worst, SS             +0.069 ns        +0.069 ns
Hold slack, FF                     +0.012 ns        +0.012 ns
Power at the workload              73.0 mW          73.0 mW
IR drop                            2.02%            2.02%
Synthesized, placed cells          21,476, 28,964   21,412, 28,894
Cells added, removed, moved        80, 10, 0        n/a
Nets rerouted                      143              n/a
Router violations, DRC violations  0, 0             0, 0
Coverage, lines and branches       98.9%, 96.4%     98.9%, 96.3%
Mutants caught                     26 of 30, 18 of  26 of 30, 18 of
                                   20               20
=================================  ===============  ===============

The synthesized count of release 1.1 is that of the patched copy. The
layout keeps the 1.0 netlist with the ECO's patch.

CI (``.ci/run``) passed on commit ``cd87156``, which adds only documents and
this record to ``02a0f53``, in a fresh clone with an empty home folder, in
9 minutes 34 seconds. It ran the ECO copy's model round trip and its bench,
coverage and mutants (26 of 30 and 18 of 20 caught) beside the 1.0 checks.

Not run: flat timing at a chip level, and any use of the views at a chip
level, as for release 1.0.

Second run, with the hunt checks
--------------------------------

``make release`` ran again in a fresh clone of commit ``b6d108f``, which
adds three test cases of the ECO, the hunt probe and the hunt mutants
(``eco1_hunt_checks``) and changes no RTL, netlist, script of the layout or
constraint. The make took 27 minutes 58 seconds::

    SIGNOFF PASS coronet_pua: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS coronet_pua_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports mark the run as a release with nothing left out. The ECO's
bench passed 16 of 16 items on the new cases, coverage and the mutant draw
gave the figures above, and the routed ECO DEF is the same file, byte for
byte, as that of the first run's build. The 1.1 views' manifest names
commit ``b6d108f`` with a clean work tree. The own checks on the ECO build
gave the nine lines above again, and the two hunt checks::

    hunt_stall: PASS run backpressure: 3 hunts, each with the packer stalled in half its cycles or more,
    and a first early sec_last held 16 cycles by a stalled packer
    hunt_mutants: PASS 24 of 26 mutants killed, 2 proved equivalent (first_early_on_word_1023, reset_keeps_repeat)

In the same clone, ``make checks-bad`` and ``make checks-bad-eco1`` saw
each of the 9 and 9 checks fail on its planted fault, the two hunt checks
included (3 minutes 3 seconds).

CI (``.ci/run``) passed on commit ``f052887``, which adds only documents and
run records to ``b6d108f``, in a fresh clone with an empty home folder, in
12 minutes 37 seconds. Beside the earlier steps it now runs both hunt
checks, which gave the lines shown above.

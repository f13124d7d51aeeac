Sign-off under the final limits
===============================

The lock was copied again after the freeze. The limits now plan about
21,400 cells with a ceiling of 43,000 and hold the die area to 21,750 to
21,770 um2, and ``signoff/pending`` was emptied. ``make release`` then ran in
a fresh clone of commit ``17a0bdc`` with an empty build folder, at eight
threads: the whole flow from synthesis to the hand-off views, ``signoff run
signoff/coronet_pua.toml --release``, and the project's own checks. The make
took 11 minutes 10 seconds.

The verdict::

    PASS  size         2 of 2 items passed, 39 s
    PASS  slack        42 of 42 items passed, 145 s
    PASS  lvs          7 of 7 items passed, 212 s
    PASS  routing      6 of 6 items passed, 351 s
    PASS  drc          3 of 3 items passed, 462 s
    PASS  ir           2 of 2 items passed, 511 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS coronet_pua: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release, and nothing was open. The project's
own checks passed on the same build::

    layout_rules: PASS trunk_below_m5 0 reserved_track 0 unpadded 0
    utilization: PASS utilization 0.508, target 0.50 +/- 0.10
    clock_tree: PASS clk_core insertion_ps 300.3 skew_ps 48.9, clk_unit insertion_ps 117.5 skew_ps 29.7
    slvt: PASS SLVT share at most 0.35: build/flow/synth/coronet_pua.v 0.006, build/flow/eco/coronet_pua.v 0.019
    scan_shift: PASS 16 chains, 4367 flops, every pattern bit seen at scan_out
    reset_x: PASS 0 unknown in 8425 samples after reset
    equivalence: PASS EQUIVALENT 165 outputs and 1544 points compared, registers 4417 in the RTL and 4402 in the netlist

The routed layout is the same file as that of ``signoff_clean`` (the DEF's
SHA-256 is equal), so only the limits and the goals changed:

==================================  ====================  ====================
Figure                              ``signoff_clean``     This run
==================================  ====================  ====================
Cell limit (size check)             100,000               43,000
Synthesized cells                   21,412                21,412
Die area goal                       none                  21,750 to 21,770 um2
Die area                            21,760.1 um2          21,760.1 um2
Setup slack, worst, SS              +0.069 ns             +0.069 ns
Hold slack, FF                      +0.012 ns             +0.012 ns
IR drop                             2.02%                 2.02%
Pending rows                        2                     0
==================================  ====================  ====================

Not run here: the abstract read-back and the correlation of the timing
models, which came later (``views_release``).

Second whole sign-off run
=========================

The second run judged the layout after the fixes of the first run, the staircase grid and the pulled-back
macro abstracts. The router's own check finds no violation on it. Twenty-six checks passed, and three
failed::

    SIGNOFF FAIL coronet_pua (not signed off): 26 passed; failed: crossings, routing, record

Timing, electrical limits, clocks, DRC, LVS, equivalence, power and IR drop pass in both modes:

=================================  ===============  ===============
Figure                             First run        Second run
=================================  ===============  ===============
Setup slack, func, SS              -0.007 ns        +0.078 ns
Setup slack, shift, SS             -0.007 ns        +0.026 ns
Hold slack, FF                     +0.008 ns        +0.008 ns
Clock latency, clk_core, SS        not read         0.253 ns
Clock skew                         not read         0.026 ns
Clock slew                         not read         21.3 ps
Power                              not run          73.1 mW
IR drop                            not run          2.02%
DRC rules failed                   8                0
LVS shorts                         117              0
Router violations, sign-off        not read         4,306
=================================  ===============  ===============

The 4,306 router violations all lie on the macros' pin rows: 2,038 shorts with a macro's M4 obstruction,
1,612 spacings and 515 corner spacings to its supply stripes, and 141 end-of-line faults. Sign-off reads the
kit's abstracts, in which the obstruction and the stripes reach to within 48 nm of the signal pins, while
the layout was routed against the run-time copies in ``build/flow/macros``. The configuration has to name
those copies for each macro before this check can pass.

``crossings`` lists 152 crossings that no ``[[crossing]]`` entry names: the reset pins into both reset
synchronizers, the FIFO's Gray pointers into their synchronizers and the FIFO's flag column. ``record``
fails until ``runs/signoff.csv`` is written by a run with ``--record``.

The worst shift-mode setup path is the reset pins' bound of one core period, which the functional repair
doesn't reach. The DRC deck ran on 47 of the die's 231 windows, drawn by the tool, so the rest of the die
is unchecked by it.

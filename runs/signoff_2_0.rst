Sign-off of the 2.0 layout
==========================

These whole sign-off runs judged the 2.0 RTL and layout before the release
run, one configuration at a time at eight threads, and decided the one
pending item of release 2.0. The last pair ran on the build of commit
``81898f2`` with ``--record``, which wrote both grades' rows of
``runs/signoff.csv`` (commit ``06889e3``). The runs that failed on the
crossings and on the reset bound to ``sec_ready`` on the way there are
recorded in ``closure_1ghz``.

Mutants
-------

Every run on the 2.0 RTL passed all checks but the mutant draw over all
modules, at both grades::

    FAIL  mutants      1 of 2 items passed, 352 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large

The draw of 20 in control logic caught 18. Of the six survivors, four are
those of release 1.x (doc/verification.rst gives each) and two are new:

* ``cp_packer``: a stuck bit in the queue's two-word tail step. A probe of
  all twelve bench runs found no beat that completed two words, so this
  was a gap in the cases. Such a beat needs a sector's last beat to carry
  62 bits (a match that ends on byte 4,091 and a run of the last four
  bytes) while 59 or more bits of a word are open. The case generator now
  finds three such sectors from the model's stream lengths, with the
  queue's tail on entries 5, 4 and 3, and a probe saw all three two-word
  writes at 1.000 and 1.111 ns. A hand-made copy of the mutant failed the
  compressible run on unit word 1,118, and the next sign-off caught 25.
* ``cp_ingress``: bit 0 of the drain count's constant inverted, so 24 drain
  beats where 25 are planned. A probe of the smoke run saw the sector's
  last beat reach the packer 16 beats after word 1,023, with 11 drain beats
  left, so this one changes nothing at the ports.

A second attempt went at the row-end mask survivor with far candidates
whose row holds only one to three of their bytes. A hand-made copy of the
mask fault on byte 3 failed the tail run, but the drawn mutant sits on
byte 6 (the ``+ 3'h6`` adder in the check's netlist), where byte 4 is
always masked first, so it changes no length. A third attempt gave the
check ``patience = 4``: the survivors' proofs still ran with
``prlimit --cpu=20`` and stopped undecided, and the setting was taken out.

The draw therefore stays one short of its bar, 25 of 30 where 26 are
needed, and ``signoff/pending`` lists it for both configurations. Under
it each run reads ``SIGNOFF OPEN``.

Other checks
------------

The first run at 1 GHz with the new cases (commit ``80c9c2a``) passed 27
checks; the other check that failed was ``record``,
because ``runs/signoff.csv`` had no row for ``coronet_pua_1ghz``::

    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for coronet_pua_1ghz: run once with --record, and commit it

The recording pair on ``81898f2`` gave these figures:

================================  ==========================  ==========================
Figure                            ``coronet_pua_1ghz``        ``coronet_pua`` (900 MHz)
================================  ==========================  ==========================
Verdict                           SIGNOFF OPEN, 27 passed     SIGNOFF OPEN, 27 passed
Setup slack, worst, SS            +0.004 ns (func, the        +0.115 ns (func and shift)
                                  reset to ``sec_ready``)
Hold slack, worst, FF             +0.013 ns                   +0.013 ns
Power at the workload             81.1 mW                     73.5 mW
Static IR drop                    2.24%                       2.02%
Coverage, lines and branches      100%, 99.1%                 100%, 99.1%
Mutants, all and control          25 of 30, 18 of 20          25 of 30, 18 of 20
================================  ==========================  ==========================

The project's own checks on the build of ``8deb833`` passed after two fixes. The
timing-model correlation at 1 GHz found the reset pins' worst row in
sign-off at ``_23873_/A2`` (+0.562 ns), an input of the reset tree's scan
multiplexer where the functional mode's case analysis stops the pins'
path; a model has no such endpoint, and its worst row is the recovery
check (+0.702 ns). ``scripts/correlate_views.py`` now names that case
instead of failing on it. The hunt mutant ``reset_keeps_repeat`` stopped
undecided in the equivalence checker after 464 s on the 2.0 ingress; it is
now proved by k-induction with one invariant (11 s), and the same proof
refused the planted ``reset_keeps_hunt`` in 2 s.

Not run: a sign-off with ``--seed``, since the draw is not changed to
remove a survivor.

ECO 1 hunt checks
=================

The sign-off mutant draw of release 1.1 put one mutant into the hunt logic,
and the packer stall in a hunt had been seen only by a probe run while the
backpressure case was written. Two own checks now look inside the hunt
(``doc/verification.rst``, Hunt checks): ``check-hunt-stall`` and
``check-hunt-mutants``, with 26 mutants, one or two for each expression of
the ECO's RTL patch.

First campaign
--------------

The first run of ``check-hunt-mutants`` used the cases of release 1.1
(commit ``1c4cff5``, in its working tree, with the check not yet
committed). The unmutated design passed all twelve runs, 21 mutants were
killed and five survived::

    hunt_mutants: first_early_on_word_1023: SURVIVED
    hunt_mutants: first_early_while_stalled: SURVIVED
    hunt_mutants: hunt_without_early_last: SURVIVED
    hunt_mutants: reset_keeps_record: SURVIVED
    hunt_mutants: reset_keeps_repeat: SURVIVED
    hunt_mutants: FAIL 5 of 26 mutants survived: first_early_on_word_1023, first_early_while_stalled,
    hunt_without_early_last, reset_keeps_record, reset_keeps_repeat

The same list run again on those cases with the final check (scripts of
``b6d108f``, in a clone of ``1c4cff5``) gave the same five survivors, with
the two equivalent ones now proved. Three were gaps in the cases (review rows E12 to E14). In
``first_early_while_stalled`` the ingress records an early ``sec_last`` in
every cycle that the packer holds it, so two flag errors at different
indexes hunt, but no case held an early ``sec_last`` behind a stalled
packer. ``hunt_without_early_last`` hunts after a sector without any
``sec_last`` that follows a repeat with ``sec_last`` on word 1,023, which no
case sent. ``reset_keeps_record`` keeps the record's validity over a reset,
which shows only where the next first early ``sec_last`` falls on word 0,
the reset value of the index. The RTL was right in all three, so only the
cases changed (commit ``c4c29ea``).

The stall case needed a probe. With ``unit_ready`` held low from 301
words before the early ``sec_last``, that word reached the head of the skid
buffer in a cycle without a stall. Held from 400 words before the sector,
the packer stalled at about every eleventh word of it (word 9, 20, 30 and so
on, 16 to 18 cycles each), and word 731 was one of them, so the case puts
the early ``sec_last`` there. The stall check now requires that wait.

The other two survivors can't be seen at any port. The equivalence checker proved
``reset_keeps_repeat`` equal to the patched ingress from reset in 34 s. On
``first_early_on_word_1023`` it stopped inconclusive after 6.6 minutes
(``tools/README.rst``), and SymbiYosys proved it by k-induction in 12 s,
with every register asserted equal except ``slip_word`` and
``slip_repeat``, and three invariants that tie those two to ``slip_valid``
and to a sector that has seen its early ``sec_last``. The same proof
refused ``hunt_without_early_last`` and ``hunt_ignores_word_1023``, whose
induction step failed on ``hunt``.

After the new cases
-------------------

On commit ``b6d108f``, in a fresh clone under ``make release`` (run
``release_1_1``, second run)::

    hunt_stall: no hunt outside geometry, backpressure, reset
    hunt_stall: backpressure hunt 0: 524 cycles, 516 with the packer stalled
    hunt_stall: backpressure hunt 1: 737 cycles, 734 with the packer stalled
    hunt_stall: backpressure hunt 2: 1023 cycles, 1020 with the packer stalled
    hunt_stall: backpressure: a first early sec_last waited 16 cycles for a stalled packer, 16 at most in a row
    hunt_mutants: PASS 24 of 26 mutants killed, 2 proved equivalent (first_early_on_word_1023, reset_keeps_repeat)

Kills per run, before and after the new cases, and the mutants that only
that run kills after them:

============================ ========== ============ ============ ===========
Run                          Cases      Kills before Kills after  Kills alone
============================ ========== ============ ============ ===========
geometry                     E13 added  18           19           6
backpressure                 E12 added  13           15           3
reset                        E14 added  13           14           2
config, random_1, random_2   unchanged  2, 1, 1      2, 1, 1      0
other six runs               unchanged  0            0            0
============================ ========== ============ ============ ===========

The function checks of the ECO configuration (``signoff run
signoff/coronet_pua_eco1.toml --only lock,design,bench,coverage,mutants``)
passed on the new cases with the figures of release 1.1: 16 of 16 bench
items, 98.9% of lines and 96.4% of branches, and 26 of 30 and 18 of 20
mutants caught. The nine runs without a slip kept their case files byte for
byte.

Not checked: mutants that change two expressions at once, and mutants of
the 1.0 logic around the patch beyond the sign-off draw.

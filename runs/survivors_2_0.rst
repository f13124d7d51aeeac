Survivors of the 2.0 mutant draw
================================

Sign-off's mutant draw over all modules caught 25 of 30 at both grades of
release 2.0, where the bar is 26 (``signoff_2_0``). These runs decided how
the five survivors are settled and why the item is now a tool row of
``signoff/pending``.

Sign-off's proofs
-----------------

Sign-off replaces a mutant that its proof shows to change no output. On
this block every survivor's proof stopped undecided. Each proof command in
the check's logs (``mutants/proofs/proofN.log.cmd``) runs under
``prlimit --cpu=20``, and the logs of the survivors' proofs are empty. The
run with ``patience = 4`` in the configuration (``signoff_2_0``) gave the
same limit, though the help of ``signoff`` says that patience multiplies
every tool's time-out. A run of the mutant check alone on the build of
``a01e888`` (``signoff 1.6d``, 1 GHz configuration, 191 s) drew the same
30 and gave the same five survivors::

    OPEN  mutants      1 of 2 items passed, 191 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large

Sign-off's proofs were not run again by hand with another limit: the
project does not run or test sign-off's own checks.

The own check
-------------

``make check-survivors`` takes the five survivors from
``tests/survivors.toml``, each written again as one text change, and
settles each as listed. Its run on the sources of ``529af53`` (the
mutant runner was then moved into ``scripts/hunt_mutants.py`` without a
change in what it runs, and the two trace mutants were run again with the
same result) took 10 minutes, almost all of it the encoder's proof::

    survivors: the unmutated design passes all 12 runs; 110461 trace lines
    survivors: close_gate_stall: the close-stage registers also load while the pipeline stalls with a sector's last word at the encoder
    survivors:   every run passes; the outputs differ in 4 of 12 runs (backpressure, random_1, random_2, tail), 14 trace lines
    survivors:     backpressure design: TRACE core 40402.000 ns sec_ready=1 map_valid=0 map_data=10a001bc000047d7d56f72b8
    survivors:     backpressure mutant: TRACE core 40401.000 ns sec_ready=1 map_valid=0 map_data=10a001bc000047d7d56f72b8
    survivors:   every differing line matches '^TRACE core \S+ ns sec_ready=[01] map_valid=0 '
    survivors: drain_24: 24 drain beats follow a sector's last word or a flush marker, where 25 are planned
    survivors:   every run passes, and the outputs equal the design's in every cycle of all 12 runs (evidence from these runs, not a proof)
    survivors:   proof 'induction': mutant_proof: PASS empty_way_compare proved equivalent to cp_head_bank at its ports from reset by k-induction (depth 4 steps, 31 assertions, 5 s)
    survivors:   proof 'induction': mutant_proof: PASS row_end_mask_byte6 proved equivalent to cp_match_lane at its ports from reset by k-induction (depth 4 steps, 16 assertions, 8 s)
    survivors:   proof 'induction': mutant_proof: PASS open_gate_reset proved equivalent to cp_token_enc at its ports from reset by k-induction (depth 6 steps, 34 assertions, 598 s)
    survivors: PASS 5 mutants settled as listed: empty_way_compare (proved), row_end_mask_byte6 (proved), open_gate_reset (proved), close_gate_stall (trace differs), drain_24 (trace equal)

In the release run of ``529af53`` (``release_2_0``), from a clean clone, the
check passed again with the same lines, the encoder's proof in 604 s.

How the proofs got there:

* The first proofs of the bank and lane survivors claimed the RAM models'
  words equal in both copies and started both copies from one state. The
  base case took over a minute a step and the induction timed out at 840 s.
  With the RAM shared between the two copies and its pins claimed equal,
  both proved in seconds. A claim for each pin failed the proof's own count
  of assertions, because the synthesis front end drops a claim whose two
  sides it can show to be one net (the clock pins); one claim over all pins
  of an instance stays.
* The encoder's proof was set up with its inputs and reset changing only
  as the clock rises, as the registers that drive them do. With inputs free
  in both clock phases, the reset could be released between the gate
  latch's low phase and the rising edge, so that the latch sees it
  asserted and the flops released; the synchronizer releases it only just
  after a rising edge. That reasoning chose the setting; the proof was not
  run without it.
* The close-stage survivor, proved at the encoder's ports, ends with a
  counterexample on ``enc_desc`` in 3 s. Its trace then showed where the
  difference leaves the block: ``map_data`` follows the encoder's address
  register in every cycle, and the mutant loads it during a stall before
  the sector's last beat. In the backpressure run one such stall lasts
  690 ns, and the next record's address shows that long before
  ``map_valid``. The verification document had listed this survivor, in
  releases 1.x and 2.0, as equivalent by reasoning that missed ``map_data``.

Planted faults, each of which must fail:

=================================== ====================================================================
Target                              Result
=================================== ====================================================================
``check-survivors-bad``             FAIL: the close-stage survivor listed as equal, outputs differ
``check-survivors-proof-bad``       FAIL: the same listed with a proof, counterexample on ``enc_desc``
``check-mutant-proof-cut-bad``      FAIL: a planted mutant that writes the bucket RAM in a stall,
                                    counterexample on the shared RAM's pins
``check-hunt-mutants-bad``          FAIL, as before the change to the proof script
=================================== ====================================================================

The hunt checks passed again with the changed proof script (25 of 27 hunt
mutants killed, 2 proved).

What it leaves
--------------

Three survivors are proved to change no output. The drain-count survivor is
equal at the ports in every cycle of the twelve runs but not proved, since
its change runs through the whole pipeline. The close-stage survivor is
real and the locked bench can't see it. Sign-off would have replaced the
proved mutants with new draws; the own check draws none, so it gives no
count against the bar of 26, and the item stays open.

The tool item tried again
-------------------------

The mutant check was run again on the sources of ``6e77200`` with the
installed ``signoff 1.6d``, alone for each configuration (``--only
mutants``), and once more for the 1 GHz configuration from an uncommitted
copy of its configuration with ``patience = 4``. All three drew the same
30 and 20 mutants and gave the same verdict::

    coronet_pua_1ghz, patience 1 (281 s), coronet_pua, patience 1, and coronet_pua_1ghz, patience 4 (216 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

Each of the 50 proof commands of the patience-4 run still carries
``prlimit --cpu=20``, and the logs of the five survivors' proofs are empty.
The item stays a tool row of ``signoff/pending`` for both configurations.

Tried once more on the sources of ``6e8ae12`` (the same RTL, bench and
cases as ``6e77200``), with ``signoff 1.6d`` installed unchanged since the
runs above, alone for each configuration at patience 1, both runs side by
side with their own output folders::

    coronet_pua_1ghz (281 s) and coronet_pua (289 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

All 50 proof commands of the 1 GHz run carry ``prlimit --cpu=20``, and the
logs of the five survivors' proofs (``proof0``, ``proof1``, ``proof2``,
``proof4``, ``proof5``) are empty again.

Tried a third time on the sources of ``4d529ba`` (the same RTL, bench and
cases as ``6e8ae12``; ``signoff 1.6d``, installed unchanged since the runs
above), alone for each configuration at patience 1 and for the 1 GHz one
from the uncommitted copy of its configuration with ``patience = 4``, the
three runs side by side with their own output folders::

    coronet_pua (361 s), coronet_pua_1ghz (361 s) and coronet_pua_1ghz, patience 4 (362 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

In both 1 GHz runs, all 50 proof commands carry ``prlimit --cpu=20``, and
the logs of the five survivors' proofs are empty. The item stays a tool row.

Tried a fourth time on the sources of ``8f929ad`` (the same RTL, bench and
cases as ``4d529ba``), on a machine laid anew, where ``signoff`` prints
the same version, ``signoff 1.6d``. Alone for each configuration at
patience 1 and for the 1 GHz one from the uncommitted copy of its
configuration with ``patience = 4``, the three runs side by side with
their own output folders::

    coronet_pua (390 s), coronet_pua_1ghz (388 s) and coronet_pua_1ghz, patience 4 (387 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

In all three runs, 50 of the 53 command files under ``mutants/proofs``
(every proof command) carry ``prlimit --cpu=20``, and the logs of the five
survivors' proofs are empty. The item stays a tool row.

Tried a fifth time on the sources of ``20f4d3c`` (the same RTL, bench and
cases as ``8f929ad``; later commits change records only), on the same
machine, with ``signoff 1.6d`` installed unchanged since the fourth try.
Alone for each configuration at patience 1 and for the 1 GHz one from the
uncommitted copy of its configuration with ``patience = 4``, the three runs
side by side with their own output folders::

    coronet_pua (352 s), coronet_pua_1ghz (350 s) and coronet_pua_1ghz, patience 4 (353 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

In all three runs, 50 of the 53 command files under ``mutants/proofs``
carry ``prlimit --cpu=20``, and the logs of the five survivors' proofs
(``proof0``, ``proof1``, ``proof2``, ``proof4``, ``proof5``) are empty.
The item stays a tool row.

Tried a sixth time on the sources of ``ddfab71`` (the same RTL, bench and
cases as ``20f4d3c``; later commits change records only), on the same
machine, with ``signoff 1.6d`` installed unchanged since the fifth try.
Alone for each configuration at patience 1 and for the 1 GHz one from the
uncommitted copy of its configuration with ``patience = 4``, the three runs
side by side with their own output folders::

    coronet_pua (362 s), coronet_pua_1ghz (363 s) and coronet_pua_1ghz, patience 4 (363 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

The 30 and 20 mutants drawn are those of the fifth try, line for line in
``mutants.csv``; only the run named as catching some of them differs,
since the runs go side by side. In all three runs, 50 of the 53 command
files under ``mutants/proofs`` carry ``prlimit --cpu=20``, and the logs of
the five survivors' proofs are empty. The item stays a tool row.

Tried a seventh time on the sources of ``1902545`` (the same RTL, bench and
cases as ``20f4d3c``; later commits change records only), on the same
machine, with ``signoff 1.6d`` installed unchanged since the fifth try, in
the same three runs side by side::

    coronet_pua (351 s), coronet_pua_1ghz (351 s) and coronet_pua_1ghz, patience 4 (353 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

The number, draw, verdict and change columns of ``mutants.csv`` are those
of the sixth try in each of the three runs, all 50 rows. Again 50 of the 53
command files under ``mutants/proofs`` carry ``prlimit --cpu=20``, and the
logs of the five survivors' proofs are empty. The item stays a tool row.

Tried an eighth time on the sources of ``5247eb3`` (the same RTL, bench and
cases as ``20f4d3c``; later commits change records only), on the same
machine, with ``signoff 1.6d`` installed unchanged since the fifth try, in
the same three runs side by side::

    coronet_pua (346 s), coronet_pua_1ghz (346 s) and coronet_pua_1ghz, patience 4 (349 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

The number, draw, verdict and change columns of ``mutants.csv`` are those
of the seventh try in each of the three runs, all 50 rows. Again 50 of the
53 command files under ``mutants/proofs`` carry ``prlimit --cpu=20``, and
the logs of the five survivors' proofs are empty. The item stays a tool row.

Tried a ninth time on the sources of ``78d9fac`` (the same RTL, bench and
cases as ``20f4d3c``; later commits change records only), on a machine
laid anew with ``signoff 1.6d`` installed again, in the same three runs
side by side::

    coronet_pua (370 s), coronet_pua_1ghz (371 s) and coronet_pua_1ghz, patience 4 (364 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

The three runs' ``mutants.csv`` agree in the number, draw, verdict and
change columns, all 50 rows; the earlier tries' files went with the old
machine, so this try is compared with them by its survivors only, which
are the same five changes at the same lines. Again 50 of the 53 command
files under ``mutants/proofs`` carry ``prlimit --cpu=20``, and the logs of
the five survivors' proofs are empty. The item stays a tool row.

Tried a tenth time on the sources of ``4b8c56a`` (the same RTL, bench and
cases as ``20f4d3c``; later commits change records only), on the same
machine as the ninth try, with ``signoff 1.6d`` installed unchanged, in
the same three runs side by side::

    coronet_pua (372 s), coronet_pua_1ghz (375 s) and coronet_pua_1ghz, patience 4 (371 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

The number, draw, verdict and change columns of ``mutants.csv`` are those
of the ninth try in each of the three runs, all 50 rows. Again 50 of the
53 command files under ``mutants/proofs`` carry ``prlimit --cpu=20``, and
the logs of the five survivors' proofs are empty. The item stays a tool row.

Tried an eleventh time on the sources of ``45a2425`` (the same RTL, bench
and cases as ``20f4d3c``; later commits change records only), on the same
machine as the ninth and tenth tries, with ``signoff 1.6d`` installed
unchanged, in the same three runs side by side::

    coronet_pua (355 s), coronet_pua_1ghz (353 s) and coronet_pua_1ghz, patience 4 (363 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

The number, draw, verdict and change columns of ``mutants.csv`` are those
of the tenth try in each of the three runs, all 50 rows. Again 50 of the
53 command files under ``mutants/proofs`` carry ``prlimit --cpu=20``, and
the logs of the five survivors' proofs are empty. The item stays a tool row.

Tried a twelfth time on the sources of ``deb9de3`` (the same RTL, bench
and cases as ``20f4d3c``; later commits change records only), on the same
machine as the ninth to eleventh tries, with ``signoff 1.6d`` installed
unchanged, in the same three runs side by side::

    coronet_pua (372 s), coronet_pua_1ghz (367 s) and coronet_pua_1ghz, patience 4 (372 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

The number, draw, verdict and change columns of ``mutants.csv`` are those
of the eleventh try in each of the three runs, all 50 rows. Again 50 of the
53 command files under ``mutants/proofs`` carry ``prlimit --cpu=20``, and
the logs of the five survivors' proofs are empty. The item stays a tool row.

Tried a thirteenth time on the sources of ``4384ebc`` (the same RTL, bench
and cases as ``20f4d3c``; later commits change records only), on a machine
laid anew, with ``signoff 1.6d`` installed unchanged, in the same three runs
side by side::

    coronet_pua (327 s), coronet_pua_1ghz (326 s) and coronet_pua_1ghz, patience 4 (325 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

The twelfth try's ``mutants.csv`` went with the machine it ran on, so the
number, draw, verdict and change columns were compared between the three
runs, equal in all 50 rows, and the five survivors' change lines with those
of ``tests/survivors.toml``, equal. Again 50 of the 53 command files under
``mutants/proofs`` carry ``prlimit --cpu=20``, and the logs of the five
survivors' proofs are empty. The item stays a tool row.

Tried a fourteenth time on the sources of ``88006e5`` (the same RTL, bench
and cases as ``20f4d3c``; later commits change records only), on another
machine laid anew, with ``signoff 1.6d`` installed unchanged, in the same
three runs side by side, after ``make all`` had rebuilt the routed DEF
byte for byte (SHA-256 ``5f77734beede…``)::

    coronet_pua (413 s), coronet_pua_1ghz (416 s) and coronet_pua_1ghz, patience 4 (397 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

The thirteenth try's ``mutants.csv`` went with the machine it ran on, so the
number, draw, verdict and change columns were compared between the three
runs, equal in all 50 rows, and the five survivors' change lines, up to
the check's parenthesised cell note, with those of ``tests/survivors.toml``,
equal. Again 50 of the 53 command files under ``mutants/proofs`` carry
``prlimit --cpu=20``, and the logs of the five survivors' proofs are empty.
The item stays a tool row.

Tried a fifteenth time on the sources of ``4977627``, whose RTL gates
``unit_valid`` with the unit synchronizer's port branch
(``runs/port_reset_gate.rst``), on another machine laid anew, with
``signoff 1.6d`` installed unchanged: in the whole runs of both
configurations with ``--record`` and in a run of the mutant check alone at
patience 4 for the 1 GHz configuration::

    coronet_pua (557 s), coronet_pua_1ghz (498 s), in whole runs, and coronet_pua_1ghz, patience 4 (272 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

The times of the whole runs count from the start of each run. The number,
draw, verdict and change columns of ``mutants.csv`` are equal in all 50
rows of the three runs and of a fourth, of the 1 GHz configuration at
patience 1 on the same sources, and the five survivors' change lines, up
to the check's parenthesised cell note, equal those of
``tests/survivors.toml``. The control draw now holds ``u_out.port_rst_n``
stuck at 1 in the new gate, which the incompressible run catches, and no
longer the reset term of skid entry 1's gate, which survived before, so 19
of its 20 are caught. The earlier draws' ``mutants.csv`` went with their
machines, so the rest of the control draw was not compared. Again 50 of the 53
command files under ``mutants/proofs`` carry ``prlimit --cpu=20``, and the
logs of the five survivors' proofs are empty. The item stays a tool row.

Tried a sixteenth time on the sources of ``1affce9`` (the RTL, bench and
cases of ``9448f30``; later commits change documents and records only), on
the machine of the fifteenth try, with ``signoff 1.6d`` installed
unchanged, after ``make all`` had found the routed DEF current (SHA-256
``96ad8b65246e3ba9…``), in three runs of the mutant check alone side by
side::

    coronet_pua (335 s), coronet_pua_1ghz (329 s) and coronet_pua_1ghz, patience 4 (337 s):
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        survivors 0, 1, 2, 4 and 5 (all): the same five as above

The number, draw, verdict and change columns of ``mutants.csv`` are equal
in all 50 rows of the three runs and of the fifteenth try's patience-4 run,
which was still on this machine, so the control draw is unchanged as well.
The five survivors' change lines, up to the check's parenthesised cell
note, equal those of ``tests/survivors.toml``. Again 50 of the 53 command
files under ``mutants/proofs`` carry ``prlimit --cpu=20``, and the logs of
the five survivors' proofs are empty. The item stays a tool row.

The encoder's proof at the time limit
-------------------------------------

In the release run of ``0687d70`` (``runs/release_2_0.rst``), the
encoder's proof (``open_gate_reset``) ended at the proof's time limit of
840 s: the base case passed in 5 s, and the induction step at depth 6 had
not ended. That run took twice as long as the one before on another
machine, and the proof ran beside the twelve bench runs of the same check
(eight at a time) and the two other proofs. In the release runs before,
the proof had taken 364 to 638 s, so the limit was close.

Run alone on the same machine, with the trial below beside it, the same
proof passed by k-induction in 676 s. The same sby files with the engine
``abc pdr`` (property-directed reachability, which needs neither a depth
nor an invariant, and proves every assertion from reset for any number of
cycles) in place of ``smtbmc yices`` passed in 318 s on one thread.

``scripts/mutant_proof.py`` now gives sby both engines side by side, and
the first result ends the run. A PASS counts only where the model of the
engine that proved it still holds every assertion line of the miter: the
SMT-LIB model for k-induction, as before, and for PDR the ``$check``
cells of the model's netlist that the witness map of its AIGER model
names. The verdict line names the method. Runs on the sources of
``0687d70`` with that change, on the same machine:

* ``make check-survivors``: PASS in 5 minutes 10 seconds; the bank's and
  the lane's survivors by k-induction (5 s, 12 s), the encoder's by PDR::

    survivors:   proof 'induction': mutant_proof: PASS open_gate_reset proved equivalent to cp_token_enc at its ports from reset by PDR (34 assertions, 310 s)

  The sby log shows the k-induction step stopped when PDR returned PASS.
* ``make check-hunt-mutants``: PASS, 25 of 27 killed and both proofs by
  k-induction (19 s each), as before.
* ``make check-survivors-proof-bad``: fails as planned, with a
  counterexample from reset on ``enc_desc`` in 5 s.
* ``make check-mutant-proof-cut-bad``: fails as planned: the claim on the
  shared RAM's pins is false from reset (3 s).
* The new count of a PDR proof's assertions, seen to fail once by hand, in
  Python on a copy of the encoder's proof folder: the true claims gave
  ``(True, ('PDR', '34 assertions'))``; one planted claim more gave
  ``sby reports PASS, but the model lacks 1 of the miter's 35 assertions:
  planted claim``; and with ``design_aiger.ywa`` removed, ``sby reports PASS
  but .../design_aiger.ywa, in which the assertions are counted, is
  missing``. That run is not a make target.

Still open: both engines share the one limit of 840 s, and this machine
gave the encoder's proof 310 s by PDR. A slower machine or a heavier load
can again end it undecided, which the check reports as a failure.

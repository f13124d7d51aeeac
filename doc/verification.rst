Coronet-PUA verification
========================

The testbench ``tb/coronet_pua_tb.sv`` drives the ``sec_`` port, the unit
port's ready and both resets, and compares every unit word (data,
``unit_last`` and ``unit_abort``) and every map record with the reference
model, in order. The stimulus and the expected results of each run come
from ``tests/gen_cases.py``, which calls the model, checks that every sector
decodes from its record alone, and writes ``tests/cases/NAME.hex``. The
bench reads them with ``$readmemh``. Both clocks run at their periods, with
``clk_unit`` offset by 0.377 ns, and every run has a watchdog.

To run the bench and the coverage and mutant checks, use::

    signoff run signoff/coronet_pua.toml --only lock,design,bench,coverage,mutants --out build/ci/function

Runs
----

=============== ============================================================ ==================
Run             What it checks                                               Review rows
=============== ============================================================ ==================
smoke           Four sectors, 2 KiB units, a final flush with no sector      S5
                after it
workload        24 sectors back to back at the default geometry, prints      rate
                ``FIGURE cycles_per_sector``
incompressible  Random data with compression on and off
compressible    Zero sectors, repeats of period 1 to 48, runs, sparse data
identical       Zero and identical sectors back to back, with and without    R1
                gaps and bubbles. One idle cycle inside a sector before a
                word of each phase (word index mod 4 of 0 to 3), the
                source sending the sector as packets that break there, and
                one right after word 1,023
tail            A repeating tail continued, broken and drained, a same-hash  R2, S2
                pair across back-to-back sectors, far matches at a row end
config          Enable and depth changes between back-to-back sectors,       R3
                clamped fields, bad sectors
geometry        Geometry change after a partial codeword, two codewords a    R4, R7
                unit, a double flush
backpressure    Long ``unit_ready`` stalls, FIFO full, ``sec_ready`` low
reset           Each reset alone in mid-traffic, a word offered as the       R5, R6, S1, S3,
                reset asserts and right after it ends, a straddling sector,  S4, A2
                the FIFO full, a reset as a record leaves, an out-of-step
                source, the bypass under ``scan_mode``. After the last
                reset, at full rate with no idle cycle: the 500-word slip,
                a configuration word right after word 1,023, and a slip
                with a configuration word right after the word 1,023 that
                ends its hunt
random          Random gaps, ready, configuration words, data kinds and      all
(seeds 1, 2)    one reset on each pin
=============== ============================================================ ==================

The workload run measured 1,024 cycles per sector (the limit is 1,024).
The twelve runs take about 3 s together in the simulator. All of them
also run with the core clock at 1.000 ns (``+period_ns=1.000``, through
``signoff/coronet_pua_1ghz.toml``), the unit clock staying at 1.876 ns.

Mutants
-------

The sign-off draw of 30 mutants over all modules caught 26 (the bar is 26)
and the draw of 20 in control logic caught 18 (the bar is 14). Each
survivor was compared with the real RTL on every output in every cycle of
all twelve runs:

======================================== =================================================
Survivor                                 Why no test at the ports shows it
======================================== =================================================
``cp_head_bank``: empty-way test stuck   An empty way holds position 4,095, which the test
at true                                  ``c < p`` already excludes. The logic is
                                         redundant.
``cp_match_lane``: one bit of the row    Where it moves the mask of byte 6, byte 4 is
mask adder stuck at 0                    already masked, so the length never changes.
``cp_token_enc``: open-stage gate not    The gated registers are loaded at each sector's
enabled in reset                         first word, before they are read.
``cp_token_enc``: close-stage gate       Loads the same values a few cycles early. Only
enable stuck at 1                        ``map_data`` changes while ``map_valid`` is low,
                                         which the interface leaves undefined.
``cp_ingress``: skid entry 1 gate not    The entry is always written before it is read.
enabled in reset
``cp_unit_fifo``: flag column reset to 1 Only entries written since the reset are read.
======================================== =================================================

Note that the draw of all modules passes with no margin, so a new survivor
that no port can show would take it under the bar.

Known weaknesses
----------------

* The tail run's same-hash case shows only a double fault in the sector
  separation logic, because any single fault is hidden by the ``c < p``
  test.
* In release 1.0, a source that breaks the restart rule after a reset
  stays out of step until the next reset. Its records are suppressed, so
  no wrong record leaves, but no record leaves at all. Release 1.1 closes
  this for a source that still frames 1,024-word packets (see below).

Release 1.1
-----------

Release 1.1 is tested on a patched copy of the sources (``make
eco1-source``, into ``build/eco1/src``), with the patches of ``eco/``
applied to the RTL, the model, the case generator and the testbench. The
model frames the ``sec_`` port word by word, with the recorded index and
the hunt of the interface's Resynchronization rule, and the cases are
written again from it. The bench still has its twelve runs, and reads its
cases from ``build/eco1/src/tests/cases``. To run it, use::

    make eco1-source
    signoff run signoff/coronet_pua_eco1.toml --only lock,design,bench,coverage,mutants --out build/ci/eco1

Nine runs keep the 1.0 case files byte for byte (smoke, workload,
incompressible, compressible, identical, tail, config, random_1 and
random_2), so traffic in step, with the config run's malformed sectors and
the random runs' flag errors, gives the 1.0 units and records. The slip
cases went into three runs:

============ ================================================================ ==========
Run          Hunt cases                                                       Review rows
============ ================================================================ ==========
geometry     A 500-word slip in mid-traffic that loses three sectors, then     E1, E2, E5,
             records flow again. A flush in the hunt, and a geometry change    E7, E13
             with ``sec_last`` high as the first word of a hunt. A one-word
             hunt, and a hunt right after a hunt. Flag errors that must start
             no hunt: a repeat after a sector with ``sec_last`` on word
             1,023, a different index, a sector without an early
             ``sec_last`` in between, and the case of row E7. A repeat
             across a configuration word. A repeat with ``sec_last`` on word
             1,023 followed by a sector without any ``sec_last``
backpressure A slip with ``unit_ready`` letting one word out at a time, so     E1, E2, E12
             that the FIFO is full and the packer stalls, a flush in the hunt
             that waits for the stall, and a hunt of 1,023 words. Two flag
             errors at indexes 730 and 731 with ``unit_ready`` held the same
             way, so that the second early ``sec_last`` waits for the stalled
             packer, and no hunt starts
reset        The 1.0 out-of-step source, which now recovers at its fourth      E5, E8, E14
             sector. ``rst_core_n`` alone and ``rst_unit_n`` alone during a
             hunt, each followed by a sector that repeats the old index and
             must not hunt. A configuration word with ``sec_last`` high that
             ends a hunt. A source of 1,000-word packets, which stays out of
             step until a reset. After that reset, a first sector with
             ``sec_last`` on word 0 alone, the reset value of the recorded
             index, which must not hunt
============ ================================================================ ==========

In every hunt the bench checks that each word offered from the third
dropped word to the word that ends the hunt is taken at once. The first two
are left out because word 1,023 may still wait for its beat with two words
behind it in the skid buffer.

The case generator's own checks stop it where a case does not give the
hunts and records that the rule gives. On the patched RTL all twelve runs
pass. Coverage reached 98.9% of lines and 96.4% of branches, with nothing of
``cp_ingress`` left uncovered. The sign-off mutant draw caught 26 of 30 over
all modules and 18 of 20 in control logic, with the six survivors of
release 1.0 in the table above. The figures are those of the ECO's sign-off
in ``release_1_1``, and the three cases of rows E12 to E14, added after it,
left them unchanged in the function checks of the ECO configuration (run
``eco1_hunt_checks``).

Hunt checks
-----------

The bench sees the block at its ports only, and the sign-off draw put a
single mutant into the new logic. Two own checks therefore look inside the
hunt. Both run the patched bench in the simulator with a probe module
(``scripts/hunt_probe.sv``) as a second top, which reads ``hunt``,
``pack_stall`` and the head word of the ingress and prints what it saw.
To run them, use::

    make eco1-source
    make check-hunt-stall check-hunt-mutants

``check-hunt-stall`` fails unless the nine runs without a slip enter no
hunt, the backpressure run has at least three hunts with the packer
stalled in at least half the cycles of each, and a first early ``sec_last``
waits there at least two cycles in a row for the stalled packer. In
``eco1_hunt_checks`` the three hunts had the packer stalled in 516 of 524,
734 of 737 and 1,020 of 1,023 cycles, and the early ``sec_last`` of the
case for row E12 waited 16 cycles.

``check-hunt-mutants`` runs all twelve runs on the unmutated design, which
must pass, and then on each of the 26 mutants of ``eco/hunt_mutants.toml``.
Each mutant changes one expression of the ECO's RTL patch, and every line
of the patch that holds logic has at least one. A mutant that no run kills
fails the check, unless it names a proof that it equals the patched design
from reset and that proof passes. The first campaign left five survivors.
Three were gaps in the cases, which rows E12 to E14 closed with the cases
above. Two are equivalent and proved so:

=============================== ================================================ ==========================
Mutant                          Why no run can see it                            Proof
=============================== ================================================ ==========================
``first_early_on_word_1023``    Index 1,023 is recorded only at the end of a     k-induction with three
                                sector with ``sec_last`` on word 1,023, which    invariants
                                clears the record's validity in the same cycle   (``eco/mutant_proofs.toml``)
``reset_keeps_repeat``          ``slip_repeat`` is read only at word 1,023 of a  equivalence from reset,
                                sector with an early ``sec_last``, whose first   free registers
                                early ``sec_last`` has written it
=============================== ================================================ ==========================

In ``eco1_hunt_checks``, 24 mutants were killed and the two proofs passed.
The geometry run kills 19 of them, the backpressure run 15 and the reset
run 14. The backpressure run alone kills the mutants that drop a
configuration word in the hunt, that wait for the packer before dropping,
and that record an early ``sec_last`` in every stalled cycle, and the reset
run alone kills the two that miss a reset of ``hunt`` or of the record. Both checks fail on planted inputs
(``make checks-bad-eco1``): the stall check on the geometry run, whose
hunts meet no stalled packer, and the mutant check on a mutant that changes
nothing and on a missed reset of ``hunt`` that claims a proof, which is
refused.

Known weaknesses of release 1.1:

* The hunt mutants are written by hand, one or two an expression of the
  patch. Faults that change two expressions at once, or that lie in the
  1.0 logic around the patch, are tried only by the sign-off draw.
* The packer stall in a hunt is seen by the probe of ``check-hunt-stall``,
  not by the bench. The case of row E12 depends on timing: the wait of its
  early ``sec_last`` was found by a probe run and holds only while the
  pipeline's timing is unchanged. The check fails when it no longer holds.
* Hunts of one or two words get no check that every word is taken at once,
  only the comparison of units and records.
* A source whose packets are not 1,024 words long never repeats an index,
  so it stays out of step until a reset, as in release 1.0.
* A source in step that moves ``sec_last`` to the same early index in two
  sectors in a row, both without ``sec_last`` on word 1,023, is taken for a
  slipped source, and the sector after them is lost.

Coronet-PUA verification
========================

The testbench ``tb/coronet_pua_tb.sv`` drives the ``sec_`` port, the unit
port's ready and both resets, and compares every unit word (data,
``unit_last`` and ``unit_abort``) and every map record with the reference
model, in order. The stimulus and the expected results of each run come
from ``tests/gen_cases.py``, which calls the model, checks that every sector
decodes from its record alone, and writes ``tests/cases/NAME.hex``. The
bench reads them with ``$readmemh``. Both clocks run at their periods, with
``clk_unit`` offset by 0.377 ns, and every run has a watchdog. The bench is
the locked bench of release 1.1, and release 2.0 changes no line of it. It
takes the core period from ``+period_ns``, which sign-off sets from the
design description: 1.000 ns through ``design_1ghz.json`` (configuration
``signoff/coronet_pua_1ghz.toml``) and 1.111 ns through ``design.json``
(``signoff/coronet_pua.toml``). The unit clock stays at 1.876 ns in both.

To run the bench and the coverage and mutant checks at 1 GHz, and the bench
again at 900 MHz, use::

    signoff run signoff/coronet_pua_1ghz.toml --only lock,design,bench,coverage,mutants --out build/ci/function
    signoff run signoff/coronet_pua.toml --only design,bench --out build/ci/function_900

``make ci-function`` runs both.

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
identical       Zero and identical sectors back to back, with and without    R1, 2.0 S3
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
backpressure    Long ``unit_ready`` stalls, FIFO full, ``sec_ready`` low.    2.0 S3
                Sector 1 holds ``unit_ready`` low for 856 unit cycles on
                random data at full input rate
reset           Each reset alone in mid-traffic, a word offered as the       R5, R6, S1, S3,
                reset asserts and right after it ends, a straddling sector,  S4, A2, 2.0 S1,
                the FIFO full, a reset as a record leaves, an out-of-step    2.0 S3
                source, the bypass under ``scan_mode``. After the last
                reset, at full rate with no idle cycle: the 500-word slip,
                a configuration word right after word 1,023, and a slip
                with a configuration word right after the word 1,023 that
                ends its hunt
random          Random gaps, ready, configuration words, data kinds and      all
(seeds 1, 2)    one reset on each pin
=============== ============================================================ ==================

The workload run measured 1,024 cycles per sector at 1.000 ns and at
1.111 ns (the limit is 1,024). The bench passed 16 of 16 items at both
periods on the 2.0 RTL. The twelve runs take about 3 s together in the
simulator. Review rows marked 2.0 are those of the release 2.0 table of the
design review.

Mutants
-------

On the 2.0 RTL the sign-off draw of 30 mutants over all modules caught 25
at both grades, one short of the bar of 26, and the draw of 20 in control
logic caught 19 (the bar is 14). Coverage reached 100% of lines and 99.1%
of branches. These are the figures of ``release_2_0``, and the check stands
in ``signoff/pending`` for both configurations. The draw comes from each
expression's own text, so the 2.0 edits drew new mutants. Release 1.x
caught exactly 26 with four survivors that reappear below. The fifth is new:
the drain count's constant now stands in an expression of its own
(``drain_next``) and was drawn.

The first 2.0 run caught 24. One survivor, a stuck bit in the packer's
queue step that skips an entry after a two-word write, was a real gap:
no run wrote two words in one beat, and a probe of all twelve runs saw
none. The compressible run now ends with three sectors whose last beat
completes two words, with the queue's tail on entries 5, 4 and 3, and the
mutant fails that run. A second new case, far candidates on lane 3 whose
row holds only one to three of their bytes (tail run), checks the rule of
review row R8 that such a row never verifies the four-byte minimum. It
kills no drawn mutant, because the drawn one sits on byte 6.

Sign-off's check replaces a mutant that a proof shows to change no output,
and counts one whose proof it can't decide as a survivor. On this block none
of the five survivors' proofs ended: each proof command runs under a CPU
limit of 20 s, at ``patience = 1`` and at ``patience = 4`` alike, though the
check's help has patience multiply every tool's time-out. The item therefore
stands in ``signoff/pending`` as a tool row, and the own check
``make check-survivors`` stands in for the proofs. It takes each survivor
from ``tests/survivors.toml``, written again as one text change, and settles
it as listed: by a proof at the ports of the changed module from reset
(``scripts/mutant_proof.py`` with the recipe of the same name in
``tests/mutant_proofs.toml``), or by a trace of every output in every cycle
of the twelve bench runs, compared with the design's (``scripts/survivors.py``
with the probe ``scripts/port_trace.sv``). A trace is evidence from those
runs only.

Each proof runs two engines side by side, k-induction on the miter's
assertions and invariants and property-directed reachability (PDR), and the
first result ends it; a PASS counts only where the model of the engine that
proved it holds every assertion of the miter. PDR was added when the
encoder's proof by k-induction reached its limit of 840 s in a release run
(``runs/survivors_2_0.rst``, section "The encoder's proof at the time
limit").

======================================== =================================================
Survivor                                 Settled by ``make check-survivors``
======================================== =================================================
``cp_head_bank``: empty-way test stuck   Proved equal. An empty way holds position 4,095,
at true (bank 2)                         which the lookup stage's ``c < p`` already
                                         excludes; the test's register is loaded with the
                                         position. The proof changes every way of the
                                         module at once and shares the bucket RAM between
                                         the two copies, with its pins proved equal.
``cp_match_lane``: bit 2 of the phase    Proved equal. It moves the mask of byte 6 only,
stuck at 0 in byte 6's row-end mask      for phases 12 and 13, where byte 4 is already
(lane 3)                                 masked, so the length never changes. The history
                                         RAM is shared as above.
``cp_token_enc``: open-stage gate not    Proved equal at the encoder's ports, with
enabled in reset                         ``enc_desc`` compared where ``enc_first`` is high:
                                         the registers are loaded with each sector's first
                                         word, before its first flag reaches
                                         ``enc_first``. That the packer reads the geometry
                                         fields only under ``enc_first`` (its
                                         ``last_index`` register) is read from the source,
                                         not proved. The proof takes the encoder's inputs
                                         and reset as changing only on the clock's rising
                                         edge, as the registers that drive them do. The
                                         reset asserts at any time but is released just
                                         after a rising edge, so the gates' latches and
                                         the flops see one level in each cycle.
``cp_token_enc``: close-stage gate       Not equivalent, a real survivor. The registers
enable stuck at 1                        load the same values as at the beat, but earlier:
                                         while the pipeline stalls with a sector's last
                                         word at the encoder. ``map_data`` follows the
                                         address register in every cycle, so it shows the
                                         next record's address early, while ``map_valid``
                                         is low. In four of the twelve runs (backpressure,
                                         tail, both random runs) the trace differs in 14
                                         lines, all with ``map_valid`` low. The bench reads
                                         ``map_data`` only with ``map_valid``, as the
                                         interface defines it, and the bench is locked.
                                         Release 1.x listed this survivor as equivalent by
                                         reasoning; that reasoning missed ``map_data``.
``cp_ingress``: bit 0 of the drain       Trace equal in all twelve runs, not proved. It
count's constant inverted                issues 24 drain beats where 25 are planned. A
                                         probe of the smoke run saw the sector's last
                                         beat reach the packer 16 beats after word 1,023,
                                         so one fewer drain beat moves nothing but empty
                                         beats. The change reaches the whole pipeline,
                                         which no proof here covers.
======================================== =================================================

So three of the five survivors are proved to change no output, and the
draw's 30 hold at least three that can't be caught. Sign-off would have
drawn replacements for proved mutants; the own check draws none, so it
gives no count against the bar of 26.

The check is seen to fail on planted faults: the close-stage survivor listed
as equal at the ports (``make check-survivors-bad``), the same survivor
listed with a proof, which ends with the outputs apart
(``make check-survivors-proof-bad``), and a planted mutant that also writes
the bucket RAM in a stall, whose proof with the RAM shared fails on the RAM's
pins (``make check-mutant-proof-cut-bad``).

The control draw's one survivor is one of 1.x: the flag column's reset in
``cp_unit_fifo`` (only entries written since the reset are read). The reset
term of skid entry 1's gate (the entry is written before it is read), which
also survived in earlier draws, is no longer drawn since the unit gate
changed, and the draw now holds ``u_out.port_rst_n`` stuck at 1 in that
gate, which the incompressible run catches.

Known weaknesses
----------------

* The tail run's same-hash case shows only a double fault in the sector
  separation logic, because any single fault is hidden by the ``c < p``
  test.
* In release 1.0, a source that breaks the restart rule after a reset
  stays out of step until the next reset. Its records are suppressed, so
  no wrong record leaves, but no record leaves at all. Release 1.1 closes
  this for a source that still frames 1,024-word packets (see below).

Release 2.0
-----------

Release 2.0 tests the sources themselves. The ECO 1 patches are folded into
``rtl/cp_ingress.sv``, ``model/coronet_model.py``, ``tests/gen_cases.py``
and the cases. Folded, the case generator wrote the 1.1 cases again byte
for byte, before the cases below were added. The bench is the locked 1.1
bench. The ECO copy, its make file and its commands
(``make eco1-source``, ``make checks-eco1``, ``make checks-bad-eco1``) left
the tree, and ``make release-1.1`` rebuilds release 1.1 from its commit.

Bench at both periods
~~~~~~~~~~~~~~~~~~~~~

Every run of the bench runs at 1.000 ns and at 1.111 ns, and both passed 16
of 16 items with 1,024 cycles a sector. At 1.000 ns the unit port drains the
FIFO at a slower rate against the core, so the runs exercise the FIFO and
the packer's stall at the new clock ratio.

New cases
~~~~~~~~~

The timing changes (review row 2.0 S3) change no result that the model
gives, so the new cases go into existing runs, written by
``tests/gen_cases.py``:

============ ================================================================ ==========
Run          Case                                                             Review rows
============ ================================================================ ==========
identical    Text sectors sent as several packets, so that one idle cycle     2.0 S3
             falls before words 512, 257, 770 and 3 (word phases 0, 1, 2 and
             3), and before words 1, 2, 1,021, 1,022 and 1,023. A sector with
             one idle cycle right after word 1,023. Each must give its record
reset        Segment 15, after the last reset, at full rate with               2.0 S3
             ``unit_ready`` high and no idle cycle: a 500-word slip found by
             the hunt, a configuration word right after word 1,023 of a
             sector in step, then a second slip whose hunt a configuration
             word right after word 1,023 ends. Two hunts, five records
backpressure The two flag errors of row E12 moved from words 730 and 731 to   E12, 2.0 S3
             769 and 770 (see below)
============ ================================================================ ==========

Two cases of release 1.1 cover the other changes and stand as they were:

* Reset run, segment 0 (and segments 6, 9, 10, 11 and 13): ``rst_core_n``
  asserts about 0.16 ns after a core edge with ``sec_valid`` and
  ``sec_ready`` high, and the next packet's first word is offered as the
  reset ends. The bench checks that the ports close at once, that
  ``sec_ready`` is low one core edge after the release and high two edges
  after it, and that the word is then taken (review row 2.0 S1).
* Backpressure run, sector 1: ``unit_ready`` low for 856 unit cycles on
  random (incompressible) data at full input rate, so the FIFO fills and
  the packer holds the input off for up to 1,358 core cycles in a row at
  1.000 ns. The units must match the model word for word, so the six-word
  queue must lose nothing when its stall comes a beat ahead (row 2.0 S3).

Hunt checks at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two hunt checks run on the sources, with the probe
``scripts/hunt_probe.sv``, the mutants ``tests/hunt_mutants.toml`` and the
proofs ``tests/mutant_proofs.toml``, once at each grade::

    make check-hunt-stall check-hunt-mutants    # 1 GHz, design_1ghz.json
    make check-hunt-900                         # 900 MHz, design.json, into build/checks/900

Both belong to ``make checks`` and so to the release run, and ``make
ci-hunt`` runs them at 1 GHz in CI. The probe reads the ingress as it now
is: it counts a cycle in which a sector's first early ``sec_last`` heads the
skid buffer with no beat (``data_beat`` low) while ``pack_stall`` is high.

The hunt mutants follow the 2.0 expressions. The mutants of the hunt
decision now change ``hunt_next``, the hunt register's D input, and the
beat decision that reads it, and the mutant that records an early
``sec_last`` in every stalled cycle now names the head-word term that 1.1
called ``head_word``. One mutant is new, ``decision_before_hunt``: the beat
decision reads ``hunt`` in place of ``hunt_next``, the fault of review row
2.0 S3 in which the word after the one that starts a hunt opens a sector, so
that every hunt slips one word. The list holds 27 mutants, and the two that
no run can kill keep their proofs (``first_early_on_word_1023`` by
k-induction, and ``reset_keeps_repeat`` now by k-induction as well, since
the equivalence checker stopped undecided on it after 464 s on the 2.0
ingress; the same induction refused the planted ``reset_keeps_hunt``).

================================== =========================== ===========================
Figure, ``release_2_0``            1 GHz                       900 MHz
================================== =========================== ===========================
Hunt mutants killed, proved        25 of 27, 2                 25 of 27, 2
Backpressure hunts, cycles with    522 of 524, 851 of 861,     522 of 524, 820 of 826,
the packer stalled                 1,016 of 1,023              1,020 of 1,023
Wait of the case of row E12        17 cycles                   17 cycles
================================== =========================== ===========================

Row E12's case moved. The backpressure run had its two flag errors on words
730 and 731, with ``unit_ready`` held so that the second early ``sec_last``
waits for the stalled packer. The 2.0 stall pattern, with the beat decided
a cycle ahead, a stall one beat earlier and a six-word queue, no longer held
word 731: ``check-hunt-stall`` failed on it ("no first early sec_last waited
2 cycles in a row"). The errors are now on words 769 and 770, chosen from
the probe, and word 770 waits 17 cycles at both periods. As in 1.1, the
case depends on the pipeline's timing, and the stall check fails when it no
longer holds.

Not run
~~~~~~~

* No case shows the beat that may reach the macros in the cycle in which a
  reset asserts (review row 2.0 F2) other than by the units and records
  after the reset, which the reset run compares with the model.
* The bench runs the unit clock at 1.876 ns alone, so the FIFO is tried at
  two clock ratios, those of the two grades.
* Coverage and the sign-off mutant draw run at 1 GHz in CI. The 900 MHz
  configuration runs them in the release run alone.
* The hunt mutants still change one expression each, and none changes two
  at once.
* The gain of each timing change alone was not measured (``closure_1ghz``).

Release 1.1
-----------

This section and the next record how release 1.1 was tested. The ECO copy
and its commands left the tree with the fold into the sources, and ``make
release-1.1`` rebuilds release 1.1 from its commit.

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

Hunt checks in release 1.1
--------------------------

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

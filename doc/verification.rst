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
                gaps and bubbles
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
                source, the bypass under ``scan_mode``
random          Random gaps, ready, configuration words, data kinds and      all
(seeds 1, 2)    one reset on each pin
=============== ============================================================ ==================

The workload run measured 1,024 cycles per sector (the limit is 1,024).
The twelve runs take about 2 s together in the simulator.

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
             records flow again. A flush in the hunt, and a geometry change    E7
             with ``sec_last`` high as the first word of a hunt. A one-word
             hunt, and a hunt right after a hunt. Flag errors that must start
             no hunt: a repeat after a sector with ``sec_last`` on word
             1,023, a different index, a sector without an early
             ``sec_last`` in between, and the case of row E7. A repeat
             across a configuration word
backpressure A slip with ``unit_ready`` letting one word out at a time, so     E1, E2
             that the FIFO is full and the packer stalls, a flush in the hunt
             that waits for the stall, and a hunt of 1,023 words
reset        The 1.0 out-of-step source, which now recovers at its fourth      E5, E8
             sector. ``rst_core_n`` alone and ``rst_unit_n`` alone during a
             hunt, each followed by a sector that repeats the old index and
             must not hunt. A configuration word with ``sec_last`` high that
             ends a hunt. A source of 1,000-word packets, which stays out of
             step until a reset
============ ================================================================ ==========

In every hunt the bench checks that each word offered from the third
dropped word to the word that ends the hunt is taken at once. The first two
are left out because word 1,023 may still wait for its beat with two words
behind it in the skid buffer.

On the patched RTL all twelve runs pass. Coverage reached 98.9% of lines
and 96.4% of branches, with nothing of ``cp_ingress`` left uncovered. The
mutant draw caught 26 of 30 over all modules and 18 of 20 in control logic,
with the six survivors of release 1.0 in the table above. The figures are
those of the ECO's sign-off in ``release_1_1``.

Known weaknesses of release 1.1:

* The mutant draw put only one mutant in the new logic (``drop`` stuck at 1
  in ``pop``, caught by the smoke run). A second draw with another seed put
  one in ``slip_word``, which the geometry run caught. No other mutant of
  the hunt logic has been tried on the RTL. Eight wrong versions of the
  rule, tried in a scratch copy of the model (the old rule, a
  configuration word that clears the index, a hunt that ignores word 1,023
  and others), each made the case generator's own checks of the hunts and
  records stop. That checks the model and the cases, not the RTL.
* The bench can't see the packer stall, because it may not reach inside the
  design. That the backpressure run's hunts meet a stalled packer rests on
  a probe run while the case was written (2,232 of 2,242 hunt cycles) and
  on the 400-word lead that fills the 128-word FIFO.
* Hunts of one or two words get no check that every word is taken at once,
  only the comparison of units and records.
* A source whose packets are not 1,024 words long never repeats an index,
  so it stays out of step until a reset, as in release 1.0.
* A source in step that moves ``sec_last`` to the same early index in two
  sectors in a row, both without ``sec_last`` on word 1,023, is taken for a
  slipped source, and the sector after them is lost.

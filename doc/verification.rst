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
* A source that breaks the restart rule after a reset stays out of step
  until the next reset. Its records are suppressed, so no wrong record
  leaves, but no record leaves at all.

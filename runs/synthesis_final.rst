Synthesis of the frozen RTL
===========================

Synthesis ran on the RTL and constraints of the freeze (commit ``29b0a65``;
neither has changed since) in two ways. ``make synth`` in the clean checkout
of commit ``17a0bdc`` (run ``signoff_final_limits``) gave the netlist that
every later stage uses, and ``make ways`` in the working checkout of the same
commit synthesized all three legal bucket widths.

====  ======  ===========  ================  ===========  ===========
WAYS  Cells   Logic cells  Sequential cells  Cell area    SLVT share
====  ======  ===========  ================  ===========  ===========
3     20,689  20,671                         3,013.2 um2  0.8%
4     21,412  21,394       4,402             3,117.1 um2  0.6%
5     21,328  21,310                         3,088.0 um2  1.3%
====  ======  ===========  ================  ===========  ===========

The count at WAYS 4 equals sign-off's ``synth_cells`` of 21,412 in
``signoff_final_limits``. Cells leave out the nine macros, logic cells also
leave out buffers and tie cells, and sequential cells are the flops, latches
and clock gates. ``make ways`` does not write the sequential count, so only
the WAYS 4 row has one. Synthesis's own estimate of the worst
setup slack at WAYS 4 was -10.9 ps, before placement and repair.

The figures in ``synthesis_ways`` (20,132, 20,830 and 20,595) came from RTL
of the day before the freeze, ahead of the review changes A1 to A4. They no
longer describe the design and are kept only as that run's record.

The locked limits plan about 21,400 cells at WAYS 4 with a ceiling of 43,000.
WAYS 4 stays the setting, as the largest count and the planned width.

Not run: the sweep's netlists at WAYS 3 and 5 were not placed, so their
timing is unknown.

Coronet-PUA releases
====================

Release 2.0
-----------

Release 2.0 is the same block closed at a 1.0 GHz core clock, 4.0 GB/s a
channel group and 16 GB/s for four instances, as well as at 900 MHz, where
release 1.x ran. One routed database serves both grades. Its function is
that of release 1.1: the hunt for a packet start is folded into the
sources, and units and records have the contents of release 1.1 for the
same input. The core's timing changed in four places: the ingress decides
each beat a cycle ahead and registers it, with a third skid entry; the
packer keeps six words in front of the FIFO and holds the beat after a
flush marker; the banks subtract and compare way positions in the lookup
stage; and ``sec_ready`` and ``map_valid`` close from the reset pins and
open from the core synchronizer ahead of the reset tree. The specification's
section Timing at 1 GHz gives them, and the interface document's section
Release 2.0 at the ports what they change at the ports. ``unit_valid`` is
gated in the same way by the unit synchronizer, so that each reset pin
closes every gated port through a path that the timer follows. The outline,
pins and abstract are those of release 1.x.

Release 2.0 is commit ``9448f30``, which its release run built
(``release_2_0``). Its layout was built anew for the unit port's gate, with
the pins' AND and the core gates' reset term placed at ``rst_core_n``
(``port_reset_gate``). The release runs of the layout before it, from
``529af53`` to ``24a6894``, stay in ``release_2_0``. It is not signed off:
the mutant draw over all modules caught 25
of 30 at both grades, where the bar is 26. The item stands in
``signoff/pending`` as a tool item, since sign-off's proofs of the
survivors stop at a CPU limit that its patience setting does not lengthen,
and the own check ``make check-survivors`` stands in for those proofs:
three survivors are proved equivalent, one is equal at the ports in every
bench run, and one is real but shows only on ``map_data`` while
``map_valid`` is low (verification document, section Mutants). Two
configurations judge the one database, each with the constraints of its
grade:

================================== ============ ==================== ========================
Configuration                      Core clock   Design description    Limits
================================== ============ ==================== ========================
``signoff/coronet_pua_1ghz.toml``  1.000 ns     ``design_1ghz.json``  the 1 GHz limits
``signoff/coronet_pua.toml``       1.111 ns     ``design.json``       the block's limits
================================== ============ ==================== ========================

Both include ``signoff/implementation.toml``, and every bench run of each
runs at its core period. ``make release`` from a clean checkout rebuilds the
block from the RTL to the views, runs ``signoff run --release`` on the 1 GHz
configuration and then on the 900 MHz one, runs the project's own checks
(both hunt checks at 1 GHz and again at 900 MHz, the survivors of the
mutant draw, the correlation of each grade's timing models with its own
sign-off run, and the reset paths to the gated ports), and then ``make
release-1.1``, which clones commit ``b6d108f`` (release 1.1) under
``build/release_1_1/src`` and runs that commit's own ``make release``; it
must give two SIGNOFF PASS lines. The run is recorded in ``release_2_0``:

================================== ================================ ================================
Figure                             1 GHz grade                      900 MHz grade
================================== ================================ ================================
Verdict                            FAIL, mutants alone              FAIL, mutants alone
Setup slack, worst, SS             +0.054 ns                        +0.165 ns
Hold slack, FF                     +0.009 ns                        the same layout
Power at the workload              81.0 mW                          73.4 mW
IR drop                            2.24%                            2.02%
Bench                              16 of 16 items, 1,024 cycles a   16 of 16 items, 1,024 cycles a
                                   sector                           sector
================================== ================================ ================================

Synthesized cells, cells after layout and SLVT share:
22,804, 30,787 and 3.8%.
Release 1.1 rebuilt from ``b6d108f``: SIGNOFF PASS for ``coronet_pua`` and
for ``coronet_pua_eco1``. Every own check passed, the survivors check
among them. The make took 40 minutes 14 seconds and ended with exit status
2, on the mutant draw.

``make views`` writes the views of both grades into ``build/flow/views``
with one manifest. The 900 MHz grade keeps the 1.x names
(``coronet_pua_func.sdc``, ``coronet_pua_slow.lib``,
``coronet_pua_fast.lib``), and the 1 GHz grade has its own
(``coronet_pua_func_1ghz.sdc``, ``coronet_pua_1ghz_slow.lib``,
``coronet_pua_1ghz_fast.lib``). The GDS, netlist, abstract, parasitics and
shift constraints serve both. The integration notes say what changed for
the chip.

What the chip and the source see differently:

* At 1 GHz the output margin on incompressible data is 2.6% (14% at
  900 MHz), so ``unit_ready`` stalls hold the input off sooner. Full rate on
  incompressible data holds up to about 1.025 GHz.
* ``sec_ready`` may stay high for one more word into a stall, units and
  records leave one core cycle later, and each flush marker costs one more
  beat. ``sec_ready`` still rises on the second core edge after a reset
  ends.

The ECO copy of release 1.1, its stage, make file and sign-off
configuration left the tree. ``doc/eco1.rst`` stays as the record of
release 1.1.

Known limits of release 2.0, beyond those of releases 1.1 and 1.0 below:

* Both grades share the macros' typical-only timing with its 10% derate,
  and at 1 GHz the output margin leaves little room for ``unit_ready``
  stalls on incompressible data.
* The hunt mutants change one expression each, and none changes two at
  once.
* The case of design review row E12 depends on the pipeline's timing, and
  moved with release 2.0 from words 730 and 731 to 769 and 770.

Release 1.1
-----------

This section describes the tree as it stood at release 1.1 (commit
``b6d108f`` for the second release run), which ``make release-1.1``
rebuilds.

Release 1.1 is the ECO of release 1.0 that adds the hunt for a packet start.
A source that has slipped but still frames 1,024-word packets loses the
sectors up to the end of the hunt, about three, and its records then flow
again, where release 1.0 stayed out of step until the next reset. A hunt
needs two of the source's sectors in a row with no configuration word
between them, so a slipped source that sends one between every two sectors
stays out of step until the next reset. Traffic
in step is unchanged. The source must now hold ``sec_cfg`` low on every word
of a data packet. The interface document's Resynchronization section gives
the rule, and the document "Coronet-PUA ECO 1: resynchronization on
sec_last" gives the change.

The 1.0 RTL, model, testbench, cases and flow scripts are unchanged, so
``make`` still rebuilds the routed 1.0 database and ``signoff/coronet_pua.toml``
still judges it. The patches of ``eco/`` go into a copy under
``build/eco1``, and the stage ``flow/eco1.tcl`` patches the routed 1.0
database: 80 cells added (13 flops, 62 gates, 5 hold buffers), 10 removed,
none moved, 143 nets routed again, all three layout-rules counts at zero
(``eco1_stage``). ``signoff/coronet_pua_eco1.toml`` judges the result
against the patched RTL and the frozen 1.0 layout.

``make release`` from a clean checkout gave SIGNOFF PASS under the release
bars for both configurations, and every own check passed on both
(``release_1_1``). After the release, three test cases and two own checks
of the hunt were added (``eco1_hunt_checks``). They change no RTL, netlist
or layout, and the release run was repeated on them. Take the views of release 1.1 from
``build/flow/release_1_1/views`` (``make views-eco1``). The integration
notes say what changed for the chip.

Known limits of release 1.1, beyond those of release 1.0 below:

* A source whose packets are not 1,024 words long never repeats an index,
  so it stays out of step until a reset.
* A configuration word between two of the source's sectors moves the early
  index by one word. A slipped source that sends one between every two
  sectors (a new depth, or a flush after every sector) therefore never
  starts a hunt, and it stays out of step until a reset. Its configuration
  words are taken as data.
* A source in step that moves ``sec_last`` to the same early index in two
  sectors in a row, both without ``sec_last`` on word 1,023, is taken for a
  slipped one, and the sector after them is lost.
* The mutant draw put one mutant in the new logic. The own hunt check
  tries 26 hand-written mutants of it instead, but none that change two
  expressions at once.

Release 1.0
-----------

Release 1.0 of ``coronet_pua`` is commit ``50e7042``. ``make release`` from
a clean checkout of that commit rebuilt the block from the RTL to the
hand-off views, and sign-off under the release bars gave SIGNOFF PASS with
nothing pending (run ``release_1_0``). All nine of the project's own checks
passed on the same build, and each failed on its planted fault. CI passed on
that commit in a fresh clone. The commits after it up to the work on
release 1.1 changed only documents and run records.

Views
~~~~~

``make views`` writes the views into ``build/flow/views``, listed in the
integration notes with the manifest of their sizes and SHA-256. The record
``views_release`` reads the abstract back against the specification's pin
table and the reserved tracks, and compares the slow and fast timing models
with sign-off's timing of every port group. Every group agrees within 10 ps,
apart from the reset pins' recovery, which the model counts from the clock
pin and so gains the ``clk_unit`` insertion.

Known limits
~~~~~~~~~~~~

* The macros are the kit's fake SRAMs with typical-only Liberty, and the
  layout was routed against copies of their abstracts cut back 0.1 um from
  the pins. The real macros must meet the conditions in the integration
  notes.
* ASAP7 has no antenna rules, so no antenna check has judged the layout.
* Sign-off's DRC deck checked sampled windows of the layout.
* Only the functional mode has a timing model, and the models carry the
  arcs from the reset pins to ``unit_valid`` but not its bound, which the
  chip must constrain.
* The views have not been used at a chip level.

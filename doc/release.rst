Coronet-PUA releases
====================

Release 1.1
-----------

Release 1.1 is the ECO of release 1.0 that adds the hunt for a packet start.
A source that has slipped but still frames 1,024-word packets loses the
sectors up to the end of the hunt, about three, and its records then flow
again, where release 1.0 stayed out of step until the next reset. Traffic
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
* Only the functional mode has a timing model, and the models leave out the
  reset bound to ``unit_valid``.
* The views have not been used at a chip level.

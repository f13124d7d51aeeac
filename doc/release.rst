Coronet-PUA release 1.0
=======================

Release 1.0 of ``coronet_pua`` is commit ``50e7042``. ``make release`` from
a clean checkout of that commit rebuilt the block from the RTL to the
hand-off views, and sign-off under the release bars gave SIGNOFF PASS with
nothing pending (run ``release_1_0``). All nine of the project's own checks
passed on the same build, and each failed on its planted fault. CI passed on
that commit in a fresh clone. Later commits change only documents and run
records.

Views
-----

``make views`` writes the views into ``build/flow/views``, listed in the
integration notes with the manifest of their sizes and SHA-256. The record
``views_release`` reads the abstract back against the specification's pin
table and the reserved tracks, and compares the slow and fast timing models
with sign-off's timing of every port group. Every group agrees within 10 ps,
apart from the reset pins' recovery, which the model counts from the clock
pin and so gains the ``clk_unit`` insertion.

Known limits
------------

* The macros are the kit's fake SRAMs with typical-only Liberty, and the
  layout was routed against copies of their abstracts cut back 0.1 um from
  the pins. The real macros must meet the conditions in the integration
  notes.
* ASAP7 has no antenna rules, so no antenna check has judged the layout.
* Sign-off's DRC deck checked sampled windows of the layout.
* Only the functional mode has a timing model, and the models leave out the
  reset bound to ``unit_valid``.
* The views have not been used at a chip level.

ECO 1 stage on the routed 1.0 database
======================================

The stage ``flow/eco1.tcl`` (``make eco1``) patches the routed 1.0 database
``build/flow/eco/coronet_pua.def`` with the hunt for a packet start. This
record gives the bounds of the ECO's own targets, derived from the patch
before the recorded run, and then what the run did.

Bounds of the ECO targets
-------------------------

The bounds come from the patch in ``flow/eco1.tcl`` and from the 1.0
netlist, and stand in ``signoff/coronet_pua_eco1.toml``.

================ ======== ==============================================================
Figure           Bound    Derivation
================ ======== ==============================================================
cells_moved      0        Every start cell is locked while the new cells are placed
cells_added      75 to    13 flops and 62 gates of the patch, at least. On top of that
                 147      at most two delay cells on each of the 31 new timing ends (13
                          flop inputs, 14 scan inputs, 4 skid pointer inputs) and 10
                          buffers for the slew and load of the tapped nets
cells_removed    1 to 10  The AO32 that formed ``~head_word``, and at most the nine gates
                          of the 1.0 next state of ``skid_count``, ``skid_head`` and
                          ``ready_q`` (three full adders, their two inverters, the ``pop``
                          OR and three output gates) that drive nothing else
nets_rerouted    240      About 120 nets that the patch touches (75 new outputs, 38
                          tapped nets, 10 for delay cells), and as many again for
                          neighbours that the router moves to make way
================ ======== ==============================================================

While the stage was written, trial runs on the same database measured 75
cells added, 10 removed and 139 nets rerouted, inside these bounds.

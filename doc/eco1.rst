Coronet-PUA ECO 1: resynchronization on sec_last
================================================

Release 1.1 is release 1.0 with one functional ECO. It adds the hunt for a
packet start that the interface specification describes under
Resynchronization, and nothing else. The 1.0 RTL, model, testbench, cases
and flow scripts stay as they are, so that ``make`` still rebuilds the
routed 1.0 database. The ECO is applied on top of that database.

This document gives the RTL change, the patch that the ECO stage makes on
the routed database, and the sign-off configuration that judges the result.

RTL change
----------

The change lies in ``cp_ingress`` alone. It adds four registers on the core
clock, each reset synchronously by the core reset like the rest of the
ingress:

=============== ====== ===============================================================
Register        Bits   Meaning
=============== ====== ===============================================================
``hunt``        1      The block drops words until a packet start
``slip_valid``  1      The last counted sector ended with ``sec_last`` low on word
                       1,023 after an early ``sec_last``
``slip_word``   10     Word index of the first early ``sec_last`` of that sector
``slip_repeat`` 1      The sector in hand had its first early ``sec_last`` at
                       ``slip_word``
=============== ====== ===============================================================

The recorded index is overwritten by the sector in hand at its first early
``sec_last``, long before word 1,023 decides the hunt, so the outcome of the
comparison is kept in ``slip_repeat``. The architecture plan names only the
hunt flag and the index with its valid bit. All 13 flops take enables, not
a clock gate, so that the ECO adds no gated clock net to the built tree.

The logic, with the 1.0 names of the ingress (``nonempty`` stands for
``skid_count != 0``)::

    head_word   = nonempty & ~hunt & (in_sector | ~head.cfg)
    drop        = nonempty &  hunt & ~head.cfg
    pop         = data_beat | config_take | drop
    first_early = data_beat & head.last & (word_index != 1023) & ~(in_sector & bad_seen)

    on first_early: slip_repeat <= slip_valid & (slip_word == word_index)
                    slip_word   <= word_index
    on last_word:   slip_valid  <= bad_seen & ~head.last
                    hunt        <= bad_seen & ~head.last & slip_repeat
    otherwise, on config_take, or on drop with head.last high:
                    hunt        <= 0

``hunt`` is only ever high between sectors (``in_sector`` low), because it
is set with the last word of a sector and cleared before the next data word
is counted. So ``head_word`` equals ``head_word & ~hunt`` of 1.0, a
configuration word at the head is taken exactly as in 1.0, and a data word
at the head in the hunt is popped as ``drop`` without a beat. Drain beats
go on in the hunt, so the bad sector's tail leaves the pipeline behind it.
With ``hunt`` low every 1.0 term is unchanged, so traffic that never starts
a hunt gives the same result in every cycle. Traffic in step starts one only
when two sectors in a row both lack ``sec_last`` on word 1,023 and both have
their first early ``sec_last`` at one index.

Patch on the routed database
----------------------------

No tool computes a functional patch, so the ECO stage
(``flow/eco1.tcl``) writes it as plain database edits. It finds every
object by query from register names, which synthesis keeps, and from the
structure next to them, and it stops when a query does not find exactly
what it expects. The patched netlist is proved equal to the patched RTL
afterwards, so a wrong tap fails the proof.

Taps on the 1.0 netlist:

================= ===================================================================
Signal            Found as
================= ===================================================================
``data_beat``     The input of the word-count clock gate's enable OR that does not
                  come from the reset tree
``config_take``   The same input of the configuration clock gate's enable OR
``~head_word``    The output of the gate that reads both ``skid_count`` flops and
                  feeds the enable OR of the word-count clock gate
``head.cfg``,     The other inputs of that gate
``~in_sector``
reset             The core reset tree, traced from the reset synchronizer, in both
                  polarities
flop outputs      ``QN`` of ``word_index``, ``bad_seen``, ``skid_count``,
                  ``skid_head``, ``ready_q`` and the ``last`` bits of both skid
                  entries, by instance name
================= ===================================================================

Edits:

* The gate that forms ``~head_word`` (an AO32 in 1.0) is removed, and an
  AO331 with a third term, ``hunt``, takes its nets, so the ``advance`` path
  gains no logic level. The AO331 is wider than the AO32 and needs a free
  site on each side, so it is a new cell in free sites nearby, and the
  ``~head_word`` net is routed again.
* The next state of the four skid pointer flops (``skid_count``,
  ``skid_head``, ``ready_q``) is built again from ``pop`` with ``drop``, and
  their 1.0 next-state gates, which then drive nothing, are removed.
* The head's ``last`` bit is formed again from the two skid entries, and the
  new registers' next-state logic is added, as in the RTL above.
* The patch reads ``skid_head`` through one buffer of its own, because
  ``skid_head`` starts the ``advance`` path and every load there costs it
  slack.
* The 13 new flops are LVT scan flops (``SDFHx1``), named as synthesis names
  the patched RTL's registers.

Stage steps
-----------

1. Read the routed 1.0 database, with both corners and the constraints on
   the built trees.
2. Make the edits above, with the new cells at the mean position of the
   pins that they connect.
3. Hook each new flop's clock pin and scan enable to those of the nearest
   flop on a free leaf of ``clk_core``: a net of the tree that reaches the
   clock port through buffers and inverters alone, with no clock gate above
   it. ``hunt`` changes on words that open no gate, so a gated leaf would
   hold it. The stage stops if the net found is gated. The leaf of
   ``skid_head`` is left alone, so that its launch comes no later.
4. Stitch the new flops, in order of position, into the nearest link of a
   ``clk_core`` chain, and write the ECO's own chain file.
5. Lock every cell of the start database, take off the fillers in a box
   6 um round the new cells, and place the new cells legally in free sites
   with the padding rule. No start cell can move, and the stage stops if
   one did.
6. Repair slew and capacitance on the new nets, and hold on every new link,
   scan links included, to a margin of 12 ps, just under the 1.0 layout's
   worst hold in this flow (13 ps). Ends that meet the margin get nothing,
   so a 1.0 path is padded only where the new sinks moved its clock and
   took it under the margin.
7. Put back every removed filler whose sites are still free, under its own
   name, and fill the other gaps.
8. Destroy the wires of every net whose pins changed, and route those nets
   again (incremental global route, then detailed route).
9. Extract the routed wires, repair hold on what the route left under the
   margin, and route the nets of the added cells.
10. Write the database, DEF, netlist, chain file and GDS, and time the
    result at both corners.

Sign-off configuration
----------------------

``signoff/coronet_pua_eco1.toml`` includes the locked limits of the ECO,
which equal the block's, and names the patched copy's design description,
the ECO's synthesized netlist and the ECO database. Its ``[frozen]`` table
starts from the routed 1.0 DEF and keeps ports, pins, pin order, outline,
placement and the clock tree. The cells that the ECO removes, and the 13
new flops as sinks of the tree, stand in ``except`` with their reason.

The ECO's own targets are goals on the figures of the frozen check:
``cells_moved`` at most 0, and bounds on ``cells_added``, ``cells_removed``
and ``nets_rerouted`` that the record of the ECO run derives from the patch
before the run.

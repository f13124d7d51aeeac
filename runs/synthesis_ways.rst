Synthesis at each bucket width
==============================

The architecture lets WAYS be 3, 4 or 5 and asks for the setting whose cell count lies nearest 50,000.
``make ways`` synthesized the RTL of the day at all three against the functional constraints.

====  ======  ===========  ==============  ===========
WAYS  Cells   Logic cells  Cell area       SLVT share
====  ======  ===========  ==============  ===========
3     20,132  20,114       2,945.1 um2     1.2%
4     20,830  20,812       3,045.2 um2     0.9%
5     20,595  20,577       3,004.3 um2     1.6%
====  ======  ===========  ==============  ===========

Logic cells leave out buffers and tie cells. The counts include every register of the source, since
registers are kept by name, and 31 clock gates from the wrappers.

WAYS stays at 4, the largest count and the planned setting. An earlier synthesis of the same day gave
19,985, 20,694 and 20,501 cells in the same order, so the choice did not depend on the RTL edits between
them. All three counts are well under half of the planned 50,000, so the outline, which is sized from the
synthesized area, is smaller than the first cut of the plan: 322 by 65 um instead of 360 by 72 um.

Unchecked: the netlist has not yet been proved against the RTL. The stages that the equivalence check
needs are written beside it in ``build/flow/synth/stages``.

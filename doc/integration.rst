Coronet-PUA integration notes
=============================

You place four copies of ``coronet_pua`` in the controller, one for each
group of flash channels. Each copy is a hard block of 324.972 x 66.960 um
that sits in a strip between the FTL map engine on its north side and the
DRAM controller on its south side. This document lists what you need to
place, connect and time a copy. It describes the views of release 1.0, and
the section Release 1.1 at the end gives what changes with the ECO of
release 1.1. The port functions are in the Coronet-PUA interface document.

Views
-----

``make views`` writes every view into ``build/flow/views``:

========================== ==============================================================
File                       Contents
========================== ==============================================================
``coronet_pua.gds``        Layout, with the standard cells and macros merged
``coronet_pua.v``          Final netlist with scan chains and clock trees
``coronet_pua.lef``        Abstract: pins, supply straps, obstructions, reserved tracks
                           open on M6 and M7
``coronet_pua_slow.lib``   Timing model of the functional mode at SS (0.63 V, 100 C)
``coronet_pua_fast.lib``   Timing model of the functional mode at FF (0.77 V, 0 C)
``coronet_pua_*.spef``     Parasitics for SS, TT and FF (the kit has one set of
                           extraction rules, so the three files are equal)
``coronet_pua_func.sdc``   Constraints of the functional mode
``coronet_pua_shift.sdc``  Constraints of scan shift
``layout_rules.txt``       Trunk clock wire below M5, wire on reserved tracks and
                           unpadded listed cells, each count with its places
``MANIFEST.txt``           Size and SHA-256 of each file, and the commit
========================== ==============================================================

The parasitics come from the same extraction as sign-off's. Each timing model
was written in a session with only its own corner loaded, from constraints
without driving cells. The record ``views_release`` compares every port
group's slack in the models with sign-off's timing of the same ports, within
10 ps, and reads the abstract back against the pin table.

Pins and reserved tracks
------------------------

The pins, their edges, layers and spans are in the table of the
specification's Pins section, which ``make check-abstract`` holds the LEF
to. Signals inside the block use M1 to M7, and power uses M8 and M9. Every
fourth track on M6 and M7 is left free across the whole die for chip nets
that cross the strip. The figures are from the read-back of the release's
LEF (``views_release``):

========= =================== ====================== ============== ==========
Layer     Direction           First free track from  Pitch of free  Free
                              the die origin         tracks         tracks
========= =================== ====================== ============== ==========
M6        east-west           y = 0.016 um           0.256 um       262
M7        north-south         x = 0.016 um           0.256 um       1,270
========= =================== ====================== ============== ==========

A 0.032 um wire on any of these tracks keeps 0.032 um of spacing to the
block's own shapes. The abstract closes everything else on M1 to M7, apart
from a 0.1 um window round each pin in its own layer.

Supply
------

The supply pins are the M9 straps, which run north to south from y = 1.071
to 65.889 um, as the release's LEF gives them:

======= ======== ======== ==================== ==========================
Net     Layer    Width    First strap (x)      Pitch, count
======= ======== ======== ==================== ==========================
VDD     M9       1.6 um   5.08 to 6.68 um      10.8 um, 30 straps
VSS     M9       1.6 um   1.88 to 3.48 um      10.8 um, 30 straps
======= ======== ======== ==================== ==========================

Under them, M8 straps (0.2 um, 5.4 um pitch) run east to west and stack down
to the rails. Feed every M9 strap from the chip grid above it along its
whole length. The block's own static drop was 2.02% of 0.7 V at the
workload's power (``release_1_0``) with each strap fed along its
length, so the chip grid may add at most 0.98% down to the straps to keep
within the 3% limit of each rail.

Clocks and timing
-----------------

``clk_core`` (1.111 ns) and ``clk_unit`` (1.876 ns) are asynchronous to each
other. Both enter through their own trees: a fishbone on M5 and M6 for
``clk_core`` and a small tree at the east end for ``clk_unit``. The mean
clock arrival at the registers, from the sign-off run ``release_1_0``:

========== ======== ======== ========
Clock      SS       TT       FF
========== ======== ======== ========
clk_core   266 ps   202 ps   166 ps
clk_unit   106 ps   78 ps    61 ps
========== ======== ======== ========

The port budgets count from these mean arrivals. The ``sec_`` inputs may
arrive 500 ps after the ``clk_core`` edge, the ``map_`` outputs leave 445
ps before the next one, and the ``unit_`` ports leave 940 ps of the
``clk_unit`` period outside the block. Balance your clock tree to the
arrival above, or take the difference out of the budget.

When you time the chip with the Liberty models, note the following:

* The models' setup and hold arcs hold the block's 5% OCV, but their delay
  arcs are nominal. Derate the block's arcs as you derate your own cells,
  or the clock-to-output figures read up to 25 ps optimistic at SS
  (``views_release``).
* The models leave out the bound of 1.876 ns from the reset pins to
  ``unit_valid``. Constrain it at the chip.
* The reset pins' recovery arcs include the ``clk_unit`` insertion, so they
  read 58 to 94 ps better than the block's own bound (``views_release``).
* Only the functional mode has a model. Time scan shift from the netlist
  and the parasitics.

Hold inside the block was met with 12 ps to spare at FF (``release_1_0``).
Keep at least 6 ps of that margin when you time the chip flat (netlist and
SPEF of each copy), because the clock wires and loads at the boundary move
hold inside the block by a few ps. This project has not run flat timing of
the chip.

Resets
------

Both reset pins are asynchronous and active low, and a reset on either of
them resets the whole block.

============================ ================================================
Rule                         Value
============================ ================================================
Assertion                    Asynchronous. ``sec_ready``, ``map_valid`` and
                             ``unit_valid`` fall within one period of their
                             clock.
Release                      Two edges of each domain's own clock after the
                             pin releases
Shortest pulse               One that clears both synchronizers (no minimum
                             in clock edges)
After every reset            Restart the ``sec_`` source at a packet
                             boundary. The unit port sends an abort marker.
In scan shift                Hold both pins high
============================ ================================================

Scan
----

============================ ================================================
Item                         Value
============================ ================================================
Functional mode              ``scan_en`` and ``scan_mode`` low
Shift                        ``scan_en`` and ``scan_mode`` high, 100 MHz on
                             both clocks
Chains                       16, ``scan_in[i]`` to ``scan_out[i]``
Chains 0 to 14               ``clk_core``, 280 flops each
Chain 15                     ``clk_unit``, 167 flops
Polarity                     Each scan flop has only an inverting output and
                             drives the next one's scan input directly, so a
                             chain of odd length inverts the pattern
============================ ================================================

Requirements on the real macros
-------------------------------

The block was routed and signed off with the kit's fake SRAMs. Before tape
out the real macros must meet these conditions, or the block must be routed
and signed off again with them:

#. In the abstracts of the 256 x 128 RAM and the 128 x 64 register file, the
   M4 obstruction must end at least 0.1 um from every signal pin. Routing
   and sign-off used run-time copies of the kit's abstracts cut back so
   (runs ``macro_pin_access``), and with the kit's own abstracts no via
   reached the 256 x 128 pins.
#. In the same abstracts, the M4 supply stripes must end at least 0.1 um
   from every signal pin.
#. The pins must keep the places, layers and sizes of the kit's abstracts,
   on the left edge on M4.
#. The access time of both macros must stay within the kit's typical
   figure of 218 ps with its 10% derate, at SS, since every path through
   them was timed on typical-only views.
#. The power of each 256 x 128 RAM must stay within 4 mW, and that of each
   128 x 64 within 2.5 mW, at the workload, since the drop analysis used
   these figures.

When the real views arrive, rerun from the routing stage with the real
abstracts (pin access), then the whole sign-off with their slow and fast
Liberty in place of the typical one and its 10% derate, the power and drop
analysis with their power, DRC and LVS with their layouts, and ``make
views`` with the views' checks.

Known limits of the views
-------------------------

* ASAP7 has no antenna rules, so the pins carry no antenna figures and no
  antenna check has judged the layout.
* The DRC deck of sign-off checked sampled windows of the layout, not the
  whole die.
* The views have been read back and timed alone, not used at a chip level.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO, the hunt for a packet
start after the ``sec_`` source has slipped (see the interface document,
Resynchronization). The outline, pins, pin order, supply straps, reserved
tracks and every 1.0 cell's place are unchanged. The ECO added 80 cells
and removed 10 in the ingress, at the west end (``eco1_stage``).

Take the views of release 1.1 from ``build/flow/release_1_1/views``, which
``make views-eco1`` writes from the ECO's layout, with their own manifest.
The 1.0 views in ``build/flow/views`` stay buildable and describe release
1.0 alone. The abstract and the constraints of both modes of release 1.1
are the same files as those of release 1.0, byte for byte, while the GDS,
netlist, parasitics and timing models differ.

What the chip must do differently:

* The source must hold ``sec_cfg`` low on every word of a data packet. Release
  1.0 ignored ``sec_cfg`` inside a packet, and 1.1 still does while it
  counts a sector in step, but in the hunt a word with ``sec_cfg`` high is
  taken as a configuration word.
* A source that slips now loses the sectors up to the end of the hunt,
  about three, and its records then flow again. Nothing changes for a
  source that keeps in step.

Port timing moved by a few ps where the ECO loaded the ingress flops and
their clock leaf. Sign-off slack of the port groups that moved by more
than 1.2 ps, from the correlation of each release's views with its
sign-off run (``views_release`` and ``release_1_1``):

============== ===================== ====== ============ ============
Group          Figure                Corner Release 1.0  Release 1.1
============== ===================== ====== ============ ============
``sec_`` in    setup                 SS     175.1 ps     252.7 ps
``sec_`` in    hold                  SS     41.2 ps      35.9 ps
``sec_`` in    hold                  FF     15.8 ps      14.0 ps
``sec_ready``  clock to output, min  SS     81.1 ps      100.8 ps
``sec_ready``  clock to output, min  FF     36.9 ps      47.3 ps
============== ===================== ====== ============ ============

Every other port group, the reset bounds and the mean clock arrivals stay
within 1.2 ps of release 1.0, so the budgets, arrivals and conditions of the
sections above hold for release 1.1 as written. The block's worst hold at
FF is again 12 ps, on a path that the ECO did not touch. The 1.1 timing
models were correlated with the ECO's sign-off run as for release 1.0, and
every port group agrees within 10 ps, apart from the reset pins' recovery
for the reason given above.

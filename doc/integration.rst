Coronet-PUA integration notes
=============================

You place four copies of ``coronet_pua`` in the controller, one for each
group of flash channels. Each copy is a hard block of 324.972 x 66.960 um
that sits in a strip between the FTL map engine on its north side and the
DRAM controller on its south side. This document lists what you need to
place, connect and time a copy. It describes the views of release 2.0,
which serve two speed grades, a core clock of 1.000 ns (1 GHz) and one of
1.111 ns (900 MHz). The sections Release 2.0 and Release 1.1 at the end
give what changed for the chip in each release. The port functions are in
the Coronet-PUA interface document.

Views
-----

``make views`` writes every view into ``build/flow/views``, from the one
routed database of both grades (``VIEW_FILES`` in the ``Makefile``):

============================== ==========================================================
File                           Contents
============================== ==========================================================
``coronet_pua.gds``            Layout, with the standard cells and macros merged
``coronet_pua.v``              Final netlist with scan chains and clock trees
``coronet_pua.lef``            Abstract: pins, supply straps, obstructions, reserved
                               tracks open on M6 and M7
``coronet_pua_1ghz_slow.lib``  Timing model of the functional mode at 1 GHz, at SS
                               (0.63 V, 100 C)
``coronet_pua_1ghz_fast.lib``  Timing model of the functional mode at 1 GHz, at FF
                               (0.77 V, 0 C)
``coronet_pua_slow.lib``       Timing model of the functional mode at 900 MHz, at SS
``coronet_pua_fast.lib``       Timing model of the functional mode at 900 MHz, at FF
``coronet_pua_*.spef``         Parasitics for SS, TT and FF (the kit has one set of
                               extraction rules, so the three files are equal)
``coronet_pua_func_1ghz.sdc``  Constraints of the functional mode at 1 GHz
                               (``clk_core`` 1.000 ns)
``coronet_pua_func.sdc``       Constraints of the functional mode at 900 MHz
                               (``clk_core`` 1.111 ns)
``coronet_pua_shift.sdc``      Constraints of scan shift, both grades
``layout_rules.txt``           Trunk clock wire below M5, wire on reserved tracks and
                               unpadded listed cells, each count with its places
``MANIFEST.txt``               Size and SHA-256 of each file, and the commit
============================== ==========================================================

The views of the 900 MHz grade keep their 1.x names, so a chip flow that
reads release 1.x reads the 900 MHz grade of release 2.0 without a change.
Take the views with ``_1ghz`` in their name for the 1 GHz grade. The GDS,
netlist, abstract, parasitics and shift constraints serve both.

The parasitics come from the same extraction as sign-off's. Each timing model
was written in a session with only its own corner loaded, from constraints
without driving cells, each at its grade's core period. ``make
views-correlation`` compares every port group's slack in the 900 MHz models
with the 900 MHz sign-off run, and ``make views-correlation-1ghz`` the
1 GHz models with the 1 GHz run, each within 10 ps, and ``make
check-abstract`` reads the abstract back against the pin table. In release
2.0 each grade compared 32 slack figures and 4 insertions within 10 ps,
with 2 differences explained: the reset pins' recovery at SS and FF, which
the model counts from the clock pin with the ``clk_unit`` insertion inside
it (``release_2_0``). The record
``views_release`` holds the same comparison for release 1.0.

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
whole length. The block's own static drop, with each strap fed along its
length, at the workload's power of each grade (``release_2_0``):

============ ====================== ============================== ==========================
Grade        Macro power for the    Block's own drop, worst rail   Left to the chip grid
             drop analysis                                         within 3%
============ ====================== ============================== ==========================
1 GHz        4.45 mW a 256 x 128,   2.24%                          0.76%
             2.78 mW a 128 x 64
900 MHz      4 mW, 2.5 mW           2.02%                          0.98%
============ ====================== ============================== ==========================

Release 1.0 had 2.02% at 900 MHz, which left 0.98% to the chip grid.

Clocks and timing
-----------------

``clk_core`` (1.000 ns at 1 GHz, 1.111 ns at 900 MHz) and ``clk_unit``
(1.876 ns at both) are asynchronous to each other. Both enter through their
own trees: a fishbone on M5 and M6 for ``clk_core`` and a small tree at the
east end for ``clk_unit``. The trees are those of the one layout and so
serve both grades. The mean clock arrival at the registers, from the
sign-off of ``release_2_0``:

========== ========== ========== ==========
Clock      SS         TT         FF
========== ========== ========== ==========
clk_core   253 ps     194 ps     161 ps
clk_unit   93 ps      69 ps      55 ps
========== ========== ========== ==========

Release 1.0 had 266, 202 and 166 ps on ``clk_core`` and 106, 78 and 61 ps
on ``clk_unit`` (``release_1_0``).

The port budgets count from these mean arrivals, and they are the same at
both grades. The ``sec_`` inputs may arrive 500 ps after the ``clk_core``
edge, ``sec_ready`` and the ``map_`` outputs leave 500 and 445 ps before the
next one, and the ``unit_`` ports leave 940 ps of the ``clk_unit`` period
outside the block. At 1 GHz the block takes the whole cut of the shorter
period. Balance your clock tree to the
arrival above, or take the difference out of the budget.

When you time the chip with the Liberty models, note the following:

* The models' setup and hold arcs hold the block's 5% OCV, but their delay
  arcs are nominal. Derate the block's arcs as you derate your own cells,
  or the clock-to-output figures read up to 25 ps optimistic at SS
  (``views_release``).
* The models carry an arc from each reset pin through the gate of
  ``unit_valid`` to the port, but not the bound of 1.876 ns on that path,
  which is a path constraint. Constrain it at the chip.
* Load the models of the grade that you time. Each was written from the
  constraints of its grade's core period.
* The reset pins' recovery arcs include the ``clk_unit`` insertion, so they
  read 58 to 94 ps better than the block's own bound (``views_release``).
* Only the functional mode has a model. Time scan shift from the netlist
  and the parasitics.

Hold inside the block was met with +0.009 ns to spare at FF
(``release_2_0``; 12 ps in release 1.0). Keep at least 6 ps of that margin
when you time the chip flat (netlist and SPEF of each copy), because the
clock wires and loads at the boundary move hold inside the block by a few
ps. This project has not run flat timing of the chip.

Resets
------

Both reset pins are asynchronous and active low, and a reset on either of
them resets the whole block.

============================ ================================================
Rule                         Value
============================ ================================================
Assertion                    Asynchronous. The pins close the gates of
                             ``sec_ready``, ``map_valid`` and ``unit_valid``
                             directly, and these ports fall within one
                             period of their clock.
Release                      Two edges of each domain's own clock after the
                             pin releases
Shortest pulse               In the functional mode, one that clears both
                             synchronizers (no minimum in clock edges). With
                             ``scan_mode`` high, the pins stay low over a
                             rising edge of each clock.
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
Chains 0 to 14               ``clk_core``, 306 or 307 flops each
                             (280 in release 1.0)
Chain 15                     ``clk_unit``, 167 flops
                             (167 in release 1.0)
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
#. The power of each 256 x 128 RAM must stay within 4.45 mW at 1 GHz
   (4 mW at 900 MHz), and that of each 128 x 64 within 2.78 mW (2.5 mW),
   at the workload, since the drop analysis used these figures.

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

Release 2.0
-----------

Release 2.0 is the same block closed at a 1 GHz core clock as well as at
900 MHz. The hunt of release 1.1 is part of the sources, and the core's
timing was changed in four places (the specification's section Timing at
1 GHz). One routed database serves both grades.

What stays for the chip:

* The outline (324.972 x 66.960 um), the pins, their edges, layers, spans
  and order, the supply straps and the reserved tracks are those of
  releases 1.0 and 1.1. The floorplan takes the outline fixed at RTL
  freeze, and ``make check-abstract`` holds the 2.0 abstract to the
  specification's pin table, the straps and the reserved tracks. Place a
  2.0 copy where a 1.x copy stood.
* The port budgets are unchanged at both grades: the ``sec_`` inputs and
  ``sec_ready`` 500 ps, the ``map_`` outputs 445 ps and the ``unit_`` ports
  940 ps outside the block. At 1 GHz the block takes the whole cut, so the
  write buffer, the map engine and the chip routes keep the budgets that
  they had at 900 MHz. The reset and crossing bounds are one core period of
  the grade (1,000 ps or 1,111 ps), and the reset pins to ``unit_valid``
  1,876 ps.
* The scan mode and shift at 100 MHz, the reset rules and the requirements
  on the real macros, with the power of each grade.

What changes:

* The views of each grade, as in the table under Views: the 900 MHz grade
  under the 1.x names (``coronet_pua_func.sdc``, ``coronet_pua_slow.lib``,
  ``coronet_pua_fast.lib``), the 1 GHz grade under its own
  (``coronet_pua_func_1ghz.sdc``, ``coronet_pua_1ghz_slow.lib``,
  ``coronet_pua_1ghz_fast.lib``). The GDS, netlist, parasitics and timing
  models differ from release 1.1's, since the layout was built again.
* Port behaviour, cycle by cycle, as the interface document's section
  Release 2.0 at the ports gives it: ``sec_ready`` may stay high for one more
  word into a stall, units and records leave one core cycle later after the
  first word, each flush marker costs one more beat, and ``sec_ready`` still
  rises on the second core edge after a reset ends. The contents and order
  of units and records, the reset rules and the hunt are unchanged.
* The reset pins close ``unit_valid`` through its gate, as they close
  ``sec_ready`` and ``map_valid``, so the models' arcs from the pins to
  ``unit_valid`` are those of that path. Release 1.x closed the port only
  through a synchronizer flop's clear.
* The clock arrivals, hold margin, drop and chain lengths above are those of
  the 2.0 layout.
* Power at the workload:

  ============== ===================== =====================
  Figure         1 GHz grade           900 MHz grade
  ============== ===================== =====================
  Block power    81.0 mW               73.4 mW
  Static drop    2.24%                 2.02%
  ============== ===================== =====================

  Release 1.x drew 73.0 mW at 900 MHz.

Release 1.1's views are no longer built from these sources. ``make
release-1.1`` rebuilds release 1.1 in a clone of its commit under
``build/release_1_1/src``, where its own ``make views-eco1`` writes them.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO, the hunt for a packet
start after the ``sec_`` source has slipped (see the interface document,
Resynchronization). The outline, pins, pin order, supply straps, reserved
tracks and every 1.0 cell's place are unchanged. The ECO added 80 cells
and removed 10 in the ingress, at the west end (``eco1_stage``).

Take the views of release 1.1 from ``build/flow/release_1_1/views`` of a
checkout of release 1.1, which ``make views-eco1`` writes there from the
ECO's layout, with their own manifest.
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

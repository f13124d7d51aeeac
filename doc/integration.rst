Coronet-PUA integration notes
=============================

You place four copies of ``coronet_pua`` in the controller, one for each
group of flash channels. Each copy is a hard block of 324.972 x 66.960 um
that sits in a strip between the FTL map engine on its north side and the
DRAM controller on its south side. This document lists what you need to
place, connect and time a copy. The port functions are in the Coronet-PUA
interface document.

Views
-----

``make views`` writes every view into ``build/flow/views``:

======================== ==============================================================
File                     Contents
======================== ==============================================================
``coronet_pua.gds``      Layout, with the standard cells and macros merged
``coronet_pua.v``        Final netlist with scan chains and clock trees
``coronet_pua.lef``      Abstract: pins, supply straps, obstructions, reserved tracks
                         open on M6 and M7
``coronet_pua_slow.lib`` Timing model at SS (0.63 V, 100 C)
``coronet_pua_fast.lib`` Timing model at FF
``coronet_pua_*.spef``   Parasitics of each corner
``coronet_pua_func.sdc`` Constraints of the functional mode
``coronet_pua_shift.sdc`` Constraints of scan shift
======================== ==============================================================

Each timing model was written in a session with only its own corner loaded,
from constraints without driving cells, so the fast model carries the fast
clock-to-output delays. The macros inside have typical-only timing views,
so every figure that passes through them is an estimate.

Pins and layers
---------------

================= ========== ======== ==============================================
Group             Edge       Layer    Notes
================= ========== ======== ==============================================
``sec_``          west       M4       Centre of the west edge
``map_``          north      M5       Above the packer, x from about 265 to 316 um
``unit_``         east       M4       With ``clk_unit`` and ``rst_unit_n``
``clk_core``,     south      M5       Middle of the south edge (x about 162 um)
``rst_core_n``
``scan_``         south      M5       West end of the south edge
VDD, VSS          top        M9       North-south straps, 1.6 um wide, 10.8 um
                                      pitch, the block's supply pins
================= ========== ======== ==============================================

Signals inside the block use M1 to M7, and power uses M8 and M9. Every
fourth track on M6 and M7 is left free across the whole block for chip nets
that cross the strip, and the abstract shows those tracks open. Connect the
supply to the M9 straps. The block's own static drop was 2.02% at the
workload's power with the straps fed along their length, so the chip grid
above it may add at most about 1% to stay within the 3% limit of each rail.

Clocks and timing
-----------------

``clk_core`` (1.111 ns) and ``clk_unit`` (1.876 ns) are asynchronous to each
other. Both enter through their own trees: a fishbone on M5 and M6 for
``clk_core`` and a small tree at the east end for ``clk_unit``. The mean
clock arrival at the registers, from the sign-off run ``signoff_handoff``:

========== ======== ======== ========
Clock      SS       TT       FF
========== ======== ======== ========
clk_core   266 ps   202 ps   166 ps
clk_unit   106 ps   78 ps    61 ps
========== ======== ======== ========

The port budgets count from these mean arrivals: the ``sec_`` inputs may
arrive 500 ps after the ``clk_core`` edge, the ``map_`` outputs leave 445
ps before the next one, and the ``unit_`` ports leave 940 ps of the
``clk_unit`` period outside the block. Balance your own clock tree to the
arrival above, or take the difference out of the budget. Hold was met with
12 ps to spare at FF, so leave that margin inside the block when you time
the chip flat.

Resets and test
---------------

Both reset pins are asynchronous and active low, and a reset on either of
them resets the whole block. The synchronizers hold each domain in reset
for two of its own clock edges after the pins release, so a pulse that
clears them is enough. Restart the ``sec_`` source at a packet boundary
after every reset.

In scan shift, drive ``scan_en`` and ``scan_mode`` high and hold both reset
pins high. There are 16 chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0
to 14 on ``clk_core`` (280 flops each) and chain 15 on ``clk_unit`` (167
flops). The scan flops have only an inverting output, and each one drives
the next one's scan input directly, so a chain of odd length inverts the
pattern. In the functional mode tie ``scan_en`` and
``scan_mode`` low.

Known limits of the views
-------------------------

* The block was routed against run-time copies of the two macro abstracts,
  in which the M4 obstruction and the supply stripes end 0.1 um from the
  signal pins. Check this against the abstracts of the real macros before
  you tape out.
* ASAP7 has no antenna rules, so the pins carry no antenna figures.
* The views have been read back into the place-and-route tool, not used at
  a chip level yet.

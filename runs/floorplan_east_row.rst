Rail pieces without a strap
===========================

The floorplan of the 20,707-cell netlist stopped in the power grid script, which counts the stacks on every
rail and stops on a zero::

    power grid: no stack on VSS rail at y 1.0800 from x 315.8460 to 323.5140
    ...
    power grid: 20 rails and 0 macro supplies have no stack

The FIFO macro sat in the middle of its column and left a 7.7 um piece of row between it and the east edge
of the core. The M9 straps come in VDD and VSS pairs every 10.8 um, so a piece shorter than a pitch and a
strap can lie under straps of one net only. The VSS rails of that piece had no stack at all.

Two changes followed. The FIFO now sits flush with the east edge of the core, which is also the short way
to the unit port. Row pieces shorter than one strap pitch plus one strap width (12.6 um) are no longer made,
so every rail that remains crosses a strap of each net.

=====================  ========  =====
Floorplan              Before    After
=====================  ========  =====
Rails without a stack  20        0
Rail stacks            stopped   4,345
Rails                  not kept  379
=====================  ========  =====

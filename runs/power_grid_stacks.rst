Rail stacks on the routing tracks
=================================

The first routed layout left 49,158 violations after detailed routing, and all but about 1,700 of them lay
in the power grid, on the via stacks from the rails to the M9 straps:

===========================  ===========
Router violation             Count
===========================  ===========
Least area, M6 and M7        7,709 each
Least area, M5               6,299
Cut short, V1                4,821
Least area, M3 and M4        4,406 each
Least area, M8               3,969
Cut spacing, V1              3,949
===========================  ===========

Each stack was a column of single vias from V1 to V8 at one x, with a short M5 jog to a free M6 track. The
pads between the vias are smaller than each layer's least area (0.002 um2 on M4 and M5, 0.0075 um2 on M8),
the extra V1 on the rail doubled the grid's own M1 to M2 vias, and the column stood off the M3, M4 and M5
tracks. The first whole sign-off run flagged the same stacks in the kit's deck::

    fail rule/M8.A.1: 1249 of 'Min. area of M8 : 7520nm2'
    fail rule/V1.S.1: 1251 of 'Min. spacing between V1 instances on parallel M2 tracks ...'
    fail rule/V8.S.1-2: 399 of 'Min. spacing between V8 : 57.nm'

No x lies on an M5 track and an M7 track at once (the pitches are 48 nm and 64 nm, with origins 4 nm
apart), so a straight column can't keep to the tracks. Each stack is now a staircase. V2 stands on the M2
rail, and each layer from M3 to M8 carries a short wire in its own direction, on its own tracks, from one
via to the next, at least as long as the layer's least area needs. The M6 and M7 steps use only free
tracks, so no stack touches a reserved track. Where an M8 strap of the same net lies over the rail, the
stack ends on it. The macro stacks from the M4 supply stripes to the M8 straps are built the same way.

==============================  ================  ================
Grid on the floorplan           Columns           Staircases
==============================  ================  ================
Rail stacks                     4,345             4,405
Router markers on the grid      about 47,400      0
Rails or macro supplies         0                 0
without a stack
==============================  ================  ================

The router's check on the floorplan, before any signal is routed, finds no violation in the new grid. The
kit's deck runs only in a whole sign-off run.

Hand-off views: read-back and correlation
=========================================

``make views`` writes the hand-off views of the routed block into
``build/flow/views`` with a manifest of each file's size and SHA-256 and the
commit it comes from. Two of the project's checks then judge them:
``check-abstract`` reads the LEF back, and ``views-correlation`` times each
Liberty model alone under sign-off's port environment and compares it with
sign-off's timing of the same ports. The figures below are from the views of
commit ``05ef720`` against the sign-off run ``signoff_final_limits``, on the
same routed DEF. Both checks fail on their planted faults
(``make checks-bad``).

What changed
------------

The first read-back and correlation found two faults in the views, which
were fixed at their cause:

* The timing models were written on parasitics from the layout tool's own
  extraction, which held 38.37 pF of net capacitance where sign-off's holds
  35.41 pF on the same rules. The views' parasitics now come from an
  extraction whose file equals sign-off's line for line.
* Every pin lay under an obstruction of its own layer, because the abstract
  closes each used layer whole, and a router can't reach such a pin. The
  abstract now clears 0.1 um round every pin in its layer's obstruction.

=============================================  ==================  ==================
Figure                                         Before              After
=============================================  ==================  ==================
Net capacitance of the views' parasitics       38.37 pF            35.41 pF
``map_`` clock-to-output max, SS, group        -13.4 ps            -1.0 ps
``map_`` clock-to-output max, SS, worst port   -32.2 ps            -7.1 ps
``map_`` clock-to-output min, SS, worst port   +28.7 ps            +0.9 ps
Pins under an obstruction of their layer       281 of 281          0
=============================================  ==================  ==================

Differences are the model's slack less sign-off's. A positive hold
difference means the model is optimistic, so the old views would have hidden
up to 29 ps of hold at the ``map_`` outputs.

Abstract
--------

=========  ==================  =============  ==============  ========  =============
Layer      Direction           First free     Reserved pitch  Tracks    Open with
                               track (um)     (um)                      spacing
=========  ==================  =============  ==============  ========  =============
M6         east-west, y        0.016          0.256           262       262
M7         north-south, x      0.016          0.256           1,270     1,270
=========  ==================  =============  ==============  ========  =============

The offsets count from the die origin and the reserved tracks are every
fourth track of the kit's 0.064 um grid, from the first. A chip wire of
0.032 um on each of them keeps 0.032 um of spacing to the block. M1 to M5
are closed whole apart from the pin windows (10.3 um2 on M4, 9.4 um2 on
M5), and M6 and M7 are open only in the reserved strips (8,163 um2 each).
All 279 ports are pins with the right direction, every group sits on the
edge, layer and span of the specification's pin table, and VDD and VSS each
have 30 straps on M9.

Timing models
-------------

The tolerance is 10 ps on the slack of each port group's worst path. Sign-off
times the block with 5% OCV, and the models were timed under the same
derates. Their setup and hold arcs already hold the block's derates, but the
delay arcs are nominal, so the chip must derate the block's arcs too. Timed
with no derate on the model, the clock-to-output figures read up to 25 ps
optimistic at SS (``sec_ready`` 22.0 ps on its maximum, 17.7 ps on its
minimum).

==============  ==================  =======  ========  ======  ======  ========  ======
Group           Figure              SS       SS        SS      FF      FF        FF
                (slack, ps)         model    sign-off  diff    model   sign-off  diff
==============  ==================  =======  ========  ======  ======  ========  ======
``sec_``        setup               175.8    175.1     +0.7    355.4   354.8     +0.6
``sec_``        hold                40.2     41.2      -1.0    15.0    15.8      -0.8
``sec_ready``   clock to output     335.2    342.3     -7.0    438.5   442.7     -4.3
                max
``sec_ready``   clock to output     81.7     81.1      +0.6    37.4    36.9      +0.6
                min
``map_``        clock to output     258.9    259.9     -1.0    441.6   442.5     -0.9
                max
``map_``        clock to output     105.9    105.0     +0.8    47.0    46.5      +0.6
                min
``unit_ready``  setup               644.3    645.4     -1.1    741.3   741.8     -0.5
``unit_ready``  hold                41.6     44.3      -2.7    15.1    16.3      -1.2
``unit_``       clock to output     653.2    658.4     -5.2    747.3   751.4     -4.1
                max
``unit_``       clock to output     85.3     85.2      +0.1    40.5    40.4      +0.1
                min
``scan_``       setup               358.7    357.7     +0.9    501.4   500.8     +0.6
``scan_``       hold                43.3     44.3      -1.0    14.1    14.9      -0.8
``scan_``       clock to output     333.1    334.8     -1.6    489.4   490.7     -1.3
                max
``scan_``       clock to output     94.4     93.8      +0.6    46.7    46.0      +0.7
                min
Resets          recovery            769.2    675.5     +93.7   908.6   850.8     +57.7
Resets          to an output        65.5     69.1      -3.7    273.7   276.1     -2.4
==============  ==================  =======  ========  ======  ======  ========  ======

Every difference lies within 10 ps but the reset pins' recovery. Sign-off
bounds the reset pins with a delay that ignores clock latency, while a
Liberty check arc counts from the clock pin with the capture clock's
insertion inside it, so the model gains that insertion: 93.7 ps at SS and
57.7 ps at FF, each within the ``clk_unit`` insertion range that the model
gives. The check accepts this difference only inside that range.

The model's clock tree paths bracket the mean clock arrival that the port
budgets count from:

=========  ======  ==================  ================
Clock      Corner  Model min to max    Sign-off mean
=========  ======  ==================  ================
clk_core   SS      229.7 to 290.8 ps   265.7 ps
clk_unit   SS      82.1 to 113.0 ps    105.9 ps
clk_core   FF      141.0 to 182.7 ps   166.2 ps
clk_unit   FF      46.1 to 67.5 ps     61.2 ps
=========  ======  ==================  ================

The models were each written in a session with one corner, and the fast
model's clock-to-output figures are the fast ones (the check compares each
model's voltage and temperature with the kit's corner). They were written
from constraints without driving cells. A model written with the driving
cells came out the same, byte for byte.

Not covered
-----------

* Only the functional mode has a model. Scan shift at the chip is timed from
  the netlist and parasitics.
* The model writer leaves out exceptions with a ``-to`` list, so the 1.876
  ns bound from the reset pins to ``unit_valid`` is not in the model.
* Sign-off keeps only each endpoint's worst start, so a port group's
  sign-off figure can miss a second start into the same register.
* The views have not been used at a chip level.
